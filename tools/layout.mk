# placement and routing
LAYPNR ?= laypnr
PNR_RUN = $(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS)
PNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)
