package rp_ref_pkg;

  import rp_pkg::*;

  // 1 for the revision whose rate cut rounds to nearest
  localparam bit CUT_ROUNDING = 1'b0;

  // States kept between observations, and states reached while expanding towards one. Two
  // unresolved CNPs and a timer event of a flow can each fall in any microsecond of its
  // residency, and the backpressure run keeps close to 6,000 distinct states on some seeds.
  localparam int CANDIDATE_LIMIT = 16384;
  localparam int EXPANSION_LIMIT = 65536;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  int candidates_peak = 0;

  // event arithmetic

  function automatic logic [3:0] sat15(int unsigned value);
    return (value > 15) ? 4'd15 : value[3:0];
  endfunction

  function automatic context_t rp_refill(context_t c, params_t p, logic [19:0] now);
    logic [19:0] elapsed;
    longint unsigned rate;
    longint unsigned credit;
    elapsed = now - c.last;
    rate = c.rc;
    credit = c.credit;
    credit = credit + rate * elapsed;
    if (credit > p.bucket) begin
      credit = p.bucket;
    end
    c.credit = credit[23:0];
    c.last = now;
    return c;
  endfunction

  function automatic context_t rp_increase(context_t c, params_t p, logic [3:0] ts, logic [3:0] bs);
    int unsigned high;
    int unsigned low;
    int unsigned target;
    int unsigned current;
    high = (ts > bs) ? ts : bs;
    low = (ts > bs) ? bs : ts;
    target = c.rt;
    if (high < p.recovery_stages) begin
      target = c.rt;
    end else if (low >= p.recovery_stages) begin
      target = target + p.rate_hai;
    end else begin
      target = target + p.rate_ai;
    end
    if (target > p.line_rate) begin
      target = p.line_rate;
    end
    current = (target + c.rc) / 2;
    if (current > p.line_rate) begin
      current = p.line_rate;
    end
    c.rt = target[18:0];
    c.rc = current[18:0];
    return c;
  endfunction

  function automatic context_t rp_request(context_t c, params_t p, logic [19:0] now,
                                          logic [13:0] bytes, output bit grant);
    int unsigned bits;
    int unsigned sum;
    c = rp_refill(c, p, now);
    bits = 8 * bytes;
    grant = (c.credit >= bits);
    if (!grant) begin
      return c;
    end
    c.credit = c.credit - bits;
    sum = c.bytes + bytes;
    if (p.byte_threshold != 0 && sum >= p.byte_threshold) begin
      sum = sum - p.byte_threshold;
      c.bytes = (sum > 131071) ? 17'd131071 : sum[16:0];
      c.bstage = sat15(c.bstage + 1);
      c = rp_increase(c, p, c.tstage, c.bstage);
    end else begin
      c.bytes = (sum > 131071) ? 17'd131071 : sum[16:0];
    end
    return c;
  endfunction

  function automatic context_t rp_cnp(context_t c, params_t p, logic [19:0] now);
    longint unsigned rate;
    longint unsigned keep;
    longint unsigned cut;
    int unsigned alpha;
    c = rp_refill(c, p, now);
    rate = c.rc;
    keep = 131072 - c.alpha;
    if (CUT_ROUNDING) begin
      cut = (rate * keep + 65536) >> 17;
    end else begin
      cut = (rate * keep) >> 17;
    end
    if (cut < p.rate_min) begin
      cut = p.rate_min;
    end
    alpha = c.alpha;
    alpha = alpha - (alpha >> p.alpha_shift) + (65536 >> p.alpha_shift);
    if (alpha > 65535) begin
      alpha = 65535;
    end
    c.rt = c.rc;
    c.rc = cut[18:0];
    c.alpha = alpha[15:0];
    c.tstage = 0;
    c.bstage = 0;
    c.bytes = 0;
    c.phase = 0;
    c.cnp_seen = 1'b1;
    return c;
  endfunction

  function automatic context_t rp_timer(context_t c, params_t p, logic [19:0] now);
    c = rp_refill(c, p, now);
    if (!c.cnp_seen) begin
      c.alpha = c.alpha - (c.alpha >> p.alpha_shift);
    end
    c.cnp_seen = 1'b0;
    if (c.phase >= p.increase_divide) begin
      c.phase = 0;
      c.tstage = sat15(c.tstage + 1);
      c = rp_increase(c, p, c.tstage, c.bstage);
    end else begin
      c.phase = c.phase + 1;
    end
    return c;
  endfunction

  function automatic string context_text(context_t c);
    return $sformatf("rc %0d rt %0d alpha %0d credit %0d last %0d bytes %0d tstage %0d bstage %0d phase %0d cnp_seen %0d",
                     c.rc, c.rt, c.alpha, c.credit, c.last, c.bytes, c.tstage, c.bstage, c.phase, c.cnp_seen);
  endfunction

  // one possible state of a flow: its context, how many of its CNPs are applied, how many
  // timer events it has had since its install, and whether an event has set its refill
  // time since then (later events cannot see an earlier time)
  typedef struct packed {
    context_t    ctx;
    logic [15:0] cnps;
    logic [7:0]  timers;
    logic        timed;
  } candidate_t;

  typedef struct {
    logic [7:0]  tag;
    logic [13:0] bytes;
    longint      cycle;
    bit          isolated;
  } request_t;

  typedef struct {
    longint  from;
    longint  sure;
    params_t value;
  } params_entry_t;

  // choices for an unseen event, as pairs: times[i] goes with params[i]
  class rp_choice;
    logic [19:0] times[$];
    params_t     params[$];
  endclass

  // what the lanes may have seen in each cycle: microsecond count and parameters
  class rp_timeline;
    int     count_low[$];
    int     count_high[$];
    int     base;
    params_entry_t params_log[$];
    longint settled_accept[$];
    longint settled_by[$];

    // every CNP accepted up to cycle accept was applied by cycle done
    function void settled(longint accept, longint done);
      settled_accept.push_back(accept);
      settled_by.push_back(done);
    endfunction

    function longint done_by(longint accept);
      foreach (settled_accept[i]) begin
        if (accept <= settled_accept[i]) begin
          return settled_by[i];
        end
      end
      return NEVER;
    endfunction

    // the count reaches a lane between 3 and 7 cycles after the toggle flips
    function void record(int low, int high);
      count_low.push_back(low);
      count_high.push_back(high);
    endfunction

    function int lowest(longint cycle);
      longint index;
      int value;
      index = cycle - 7;
      if (index < 0 || count_low.size() == 0) begin
        return 0;
      end
      if (index >= count_low.size()) begin
        index = count_low.size() - 1;
      end
      value = count_low[index] - base;
      return (value < 0) ? 0 : value;
    endfunction

    function int highest(longint cycle);
      longint index;
      int value;
      index = cycle - 3;
      if (index < 0 || count_high.size() == 0) begin
        return 0;
      end
      if (index >= count_high.size()) begin
        index = count_high.size() - 1;
      end
      value = count_high[index] - base;
      return (value < 0) ? 0 : value;
    endfunction

    // the (time, parameters) pairs that an event may see in X1 in a cycle from start to
    // final_cycle; it uses the parameters in effect at some cycle from its acceptance to X1,
    // or, for a timer event, from its issue four cycles before X1
    function void pairs(longint accept, longint start, longint final_cycle, bit timer, rp_choice into);
      longint first;
      longint last_cycle;
      longint stop;
      int low;
      int high;
      bit present;
      into.times.delete();
      into.params.delete();
      foreach (params_log[i]) begin
        stop = (i + 1 < params_log.size()) ? params_log[i+1].sure : NEVER;
        first = (i == 0) ? start : ((params_log[i].from > start) ? params_log[i].from : start);
        last_cycle = final_cycle;
        if (timer) begin
          if (stop < NEVER && stop + 4 < last_cycle) begin
            last_cycle = stop + 4;
          end
        end else if (stop < accept) begin
          continue;
        end
        if (first > last_cycle) begin
          continue;
        end
        low = lowest(first);
        high = highest(last_cycle);
        for (int value = low; value <= high; value++) begin
          present = 0;
          foreach (into.times[j]) begin
            if (into.times[j] == value[19:0] && into.params[j] == params_log[i].value) begin
              present = 1;
            end
          end
          if (!present) begin
            into.times.push_back(value[19:0]);
            into.params.push_back(params_log[i].value);
          end
        end
      end
    endfunction

    function void params(longint first, longint final_cycle, rp_choice into);
      longint start;
      longint stop;
      bit present;
      into.params.delete();
      foreach (params_log[i]) begin
        start = (i == 0) ? -NEVER : params_log[i].from;
        stop = (i + 1 < params_log.size()) ? params_log[i+1].sure : NEVER;
        if (start <= final_cycle && stop >= first) begin
          present = 0;
          foreach (into.params[j]) begin
            if (into.params[j] == params_log[i].value) begin
              present = 1;
            end
          end
          if (!present) begin
            into.params.push_back(params_log[i].value);
          end
        end
      end
    endfunction

    function void params_restart(longint cycle);
      params_entry_t entry;
      settled_accept.delete();
      settled_by.delete();
      params_log.delete();
      entry.from = cycle;
      entry.sure = cycle;
      entry.value = PARAMS_RESET;
      params_log.push_back(entry);
    endfunction

    function int params_write(longint cycle, params_t value);
      params_entry_t entry;
      entry.from = cycle;
      entry.sure = NEVER;
      entry.value = value;
      params_log.push_back(entry);
      return params_log.size() - 1;
    endfunction

    function void params_settled(int index, longint cycle);
      if (index < params_log.size()) begin
        params_log[index].sure = cycle;
      end
    endfunction

    // most timer events a context can see in a residency from cycle first to final_cycle
    function int timer_limit(longint first, longint final_cycle);
      longint shortest;
      longint start;
      longint stop;
      shortest = 0;
      foreach (params_log[i]) begin
        start = (i == 0) ? -NEVER : params_log[i].from;
        stop = (i + 1 < params_log.size()) ? params_log[i+1].sure : NEVER;
        if (start <= final_cycle && stop >= first && params_log[i].value.timer_interval != 0) begin
          if (shortest == 0 || params_log[i].value.timer_interval < shortest) begin
            shortest = params_log[i].value.timer_interval;
          end
        end
      end
      if (shortest == 0) begin
        return 1;
      end
      return 1 + int'((final_cycle - first) / (1023 * shortest));
    endfunction
  endclass

  // the reference model of one flow of one lane, kept as the set of states that
  // agree with everything seen so far
  class rp_flow;
    int          lane;
    logic [23:0] flow;
    candidate_t  candidates[$];
    longint      cnp_accept[$];
    request_t    pending[$];
    bit          cached;
    bit          fetching;
    bit          filler;
    bit          lost;
    longint      install_cycle;
    string       report;
    int          timers_low;
    int          timers_high;

    function new(int lane, logic [23:0] flow, context_t memory);
      this.lane = lane;
      this.flow = flow;
      filler = 0;
      restart(memory);
    endfunction

    function void restart(context_t memory);
      candidate_t start;
      start.ctx = memory;
      start.cnps = 0;
      start.timers = 0;
      start.timed = 0;
      candidates.delete();
      candidates.push_back(start);
      cnp_accept.delete();
      pending.delete();
      cached = 0;
      fetching = 0;
      lost = 0;
      install_cycle = 0;
    endfunction

    function string name();
      return $sformatf("lane %0d flow 0x%06h", lane, flow);
    endfunction

    function int unresolved();
      int fewest;
      fewest = cnp_accept.size();
      foreach (candidates[i]) begin
        if (candidates[i].cnps < fewest) begin
          fewest = candidates[i].cnps;
        end
      end
      return cnp_accept.size() - fewest;
    endfunction

    function void install(context_t fill, longint cycle);
      candidate_t entry;
      bit known[candidate_t];
      candidate_t previous[$];
      previous = candidates;
      candidates.delete();
      foreach (previous[i]) begin
        entry.ctx = fill;
        entry.cnps = previous[i].cnps;
        entry.timers = 0;
        entry.timed = 0;
        if (!known.exists(entry)) begin
          known[entry] = 1;
          candidates.push_back(entry);
        end
      end
      cached = 1;
      fetching = 0;
      install_cycle = cycle;
    endfunction

    // add every state reached by CNPs and timer events that can lie before cycle final_cycle
    function bit expand(rp_timeline line, longint final_cycle);
      bit known[candidate_t];
      candidate_t frontier[$];
      candidate_t next[$];
      candidate_t item;
      candidate_t grown;
      rp_choice cnp_choice[int];
      rp_choice choice;
      rp_choice timer_choice;
      int timer_most;
      int required;
      longint start;
      longint stop;

      foreach (candidates[i]) begin
        if (!known.exists(candidates[i])) begin
          known[candidates[i]] = 1;
          frontier.push_back(candidates[i]);
        end
      end

      timer_most = 0;
      timer_choice = new();
      if (cached && final_cycle >= install_cycle) begin
        timer_most = line.timer_limit(install_cycle, final_cycle);
        line.pairs(install_cycle, install_cycle, final_cycle, 1'b1, timer_choice);
      end

      while (frontier.size() != 0) begin
        next.delete();
        foreach (frontier[i]) begin
          item = frontier[i];

          // next CNP of this flow
          if (cached && item.cnps < cnp_accept.size()) begin
            start = cnp_accept[item.cnps] + 6;
            if (start < install_cycle) begin
              start = install_cycle;
            end
            stop = line.done_by(cnp_accept[item.cnps]);
            if (stop > final_cycle) begin
              stop = final_cycle;
            end
            if (start <= stop) begin
              if (!cnp_choice.exists(item.cnps)) begin
                choice = new();
                line.pairs(cnp_accept[item.cnps], start, stop, 1'b0, choice);
                cnp_choice[item.cnps] = choice;
              end
              choice = cnp_choice[item.cnps];
              foreach (choice.times[k]) begin
                if (item.timed && choice.times[k] < item.ctx.last) begin
                  continue;
                end
                grown = item;
                grown.ctx = rp_cnp(item.ctx, choice.params[k], choice.times[k]);
                grown.cnps = item.cnps + 1;
                grown.timed = 1;
                if (!known.exists(grown)) begin
                  known[grown] = 1;
                  next.push_back(grown);
                end
              end
            end
          end

          // a timer event from the sweeper
          if (item.timers < timer_most) begin
            foreach (timer_choice.times[k]) begin
              if (item.timed && timer_choice.times[k] < item.ctx.last) begin
                continue;
              end
              grown = item;
              grown.ctx = rp_timer(item.ctx, timer_choice.params[k], timer_choice.times[k]);
              grown.timers = item.timers + 1;
              grown.timed = 1;
              if (!known.exists(grown)) begin
                known[grown] = 1;
                next.push_back(grown);
              end
            end
          end
        end
        if (known.num() > EXPANSION_LIMIT) begin
          report = $sformatf("%s: more than %0d states are possible, so the model can no longer follow the flow (%0d CNPs unresolved, %0d timer events allowed over %0d time and parameter choices, from %0d states)",
                             name(), EXPANSION_LIMIT, unresolved(), timer_most, timer_choice.times.size(),
                             candidates.size());
          return 0;
        end
        frontier = next;
      end

      // CNPs that were surely applied by final_cycle must be in every state
      required = 0;
      while (required < cnp_accept.size() && line.done_by(cnp_accept[required]) <= final_cycle) begin
        required++;
      end
      candidates.delete();
      foreach (known[key]) begin
        if (key.cnps >= required) begin
          candidates.push_back(key);
        end
      end
      if (candidates.size() == 0) begin
        report = $sformatf("%s: no state has the %0d CNPs that were applied by cycle %0d", name(), required, final_cycle);
        return 0;
      end
      return 1;
    endfunction

    // a response: x1 is the cycle in which the request was in X1
    function bit observe_request(rp_timeline line, request_t request, longint x1, bit grant);
      rp_choice choice;
      candidate_t kept[$];
      candidate_t grown;
      bit known[candidate_t];
      bit granted;

      if (!expand(line, x1 - 3)) begin
        return 0;
      end
      choice = new();
      line.pairs(request.cycle, x1, x1, 1'b0, choice);
      foreach (candidates[i]) begin
        foreach (choice.times[k]) begin
          if (candidates[i].timed && choice.times[k] < candidates[i].ctx.last) begin
            continue;
          end
          grown = candidates[i];
          grown.ctx = rp_request(candidates[i].ctx, choice.params[k], choice.times[k], request.bytes, granted);
          grown.timed = 1;
          if (granted == grant && !known.exists(grown)) begin
            known[grown] = 1;
            kept.push_back(grown);
          end
        end
      end
      if (kept.size() == 0) begin
        report = $sformatf("%s: tag %0d of %0d bytes expected grant %0d, seen %0d (%0d states, time %0d..%0d, first state %s)",
                           name(), request.tag, request.bytes, !grant, grant, candidates.size(),
                           choice.times[0], choice.times[choice.times.size()-1], context_text(candidates[0].ctx));
        return 0;
      end
      candidates = kept;
      return within_limit();
    endfunction

    function bit within_limit();
      if (candidates.size() > candidates_peak) begin
        candidates_peak = candidates.size();
      end
      if (candidates.size() > CANDIDATE_LIMIT) begin
        report = $sformatf("%s: %0d states remain possible after a response, more than the %0d the model follows",
                           name(), candidates.size(), CANDIDATE_LIMIT);
        return 0;
      end
      return 1;
    endfunction

    // a write-back: every event applied to the context must agree with seen
    function bit observe_context(rp_timeline line, longint cycle, context_t seen, bit complete);
      candidate_t kept[$];
      candidate_t entry;
      bit known[candidate_t];
      int closest;
      int distance;
      int best;

      if (!expand(line, cycle)) begin
        return 0;
      end
      timers_low = 255;
      timers_high = 0;
      foreach (candidates[i]) begin
        if (candidates[i].ctx == seen && (!complete || candidates[i].cnps == cnp_accept.size())) begin
          if (candidates[i].timers < timers_low) begin
            timers_low = candidates[i].timers;
          end
          if (candidates[i].timers > timers_high) begin
            timers_high = candidates[i].timers;
          end
          entry = candidates[i];
          entry.timers = 0;
          entry.timed = 0;
          if (!known.exists(entry)) begin
            known[entry] = 1;
            kept.push_back(entry);
          end
        end
      end
      if (kept.size() == 0) begin
        best = 0;
        closest = 1000;
        foreach (candidates[i]) begin
          distance = $countones(candidates[i].ctx ^ seen);
          if (distance < closest) begin
            closest = distance;
            best = i;
          end
        end
        report = $sformatf("%s: written-back context differs from all %0d states (%0d of %0d CNPs applied in the closest)\n  expected %s\n  seen     %s",
                           name(), candidates.size(), candidates[best].cnps, cnp_accept.size(),
                           context_text(candidates[best].ctx), context_text(seen));
        foreach (candidates[i]) begin
          if (i < 16) begin
            report = {report, $sformatf("\n  state %0d: %0d CNPs %0d timers: %s", i, candidates[i].cnps,
                                        candidates[i].timers, context_text(candidates[i].ctx))};
          end
        end
        return 0;
      end
      candidates = kept;
      cached = 0;
      return 1;
    endfunction

    // at the end of a run every CNP must have been applied
    function bit settle();
      candidate_t kept[$];
      foreach (candidates[i]) begin
        if (candidates[i].cnps == cnp_accept.size()) begin
          kept.push_back(candidates[i]);
        end
      end
      if (kept.size() == 0) begin
        report = $sformatf("%s: %0d CNPs accepted, but the last write-back shows at most %0d applied",
                           name(), cnp_accept.size(), cnp_accept.size() - unresolved());
        return 0;
      end
      candidates = kept;
      return 1;
    endfunction
  endclass

endpackage
