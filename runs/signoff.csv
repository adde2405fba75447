name,figure,value
velella_rp,hold_slack_ns,0.005067
velella_rp,period_ns,1.111
velella_rp,setup_slack_ns,0.034879
