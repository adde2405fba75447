Run 24: ECO 3's target run in the two simulators
================================================

ECO 3's ``+test=target`` run passes in both simulators but ends differently. In Poppy (``make eco3-bench``)
lane 0 gets 102 grants in 103 responses. In Verilator (sign-off bench check) it gets 4 in 107. Two
independent causes were found, both in locked bench files. The larger one loses the bench's random numbers
in Verilator and reaches every bench run of both design descriptions.

First divergence
----------------

Both runs were traced with the bench's own ``+debug`` lines, from unchanged sources. The first difference is
the CNP stream of the first case, which Verilator takes one cycle earlier::

   Poppy                                        Verilator
   cycle 999: lane 0 CNP flow 0x0e0060          cycle 998: lane 0 CNP flow 0x0e0060
   cycle 1000: lane 0 CNP flow 0x0e0060         cycle 999: lane 0 CNP flow 0x0e0060

The grant difference starts at the first filler fill of the eviction after that case. Poppy installs a drawn
context, while Verilator's has the lowest value of every field::

   Poppy:     cycle 3268: lane 0 fill flow 0xf00060 ... rc 85 rt 15698 alpha 18049 credit 261106 last 572241 ...
   Verilator: cycle 3270: lane 0 fill flow 0xf00060 ... rc 10 rt 10 alpha 0 credit 0 last 3 bytes 0 tstage 0 ...
   Poppy:     cycle 3284: lane 0 response flow 0xf00060 tag 1 grant 1
   Verilator: cycle 3286: lane 0 response flow 0xf00060 tag 1 grant 0

Cause 1: random helper results lost in Verilator
------------------------------------------------

``tb/velella_rp_tb.sv`` draws contexts in ``random_context`` (lines 374 to 408) through ``random_below``
(lines 204 to 212), ``random_range`` (line 215) and ``chance`` (line 219). Verilator 5.046 inlines
``random_below``. Where the call stands inside another expression it emits an immediately called lambda
that updates the state but never assigns the function result, so the call returns 0. From the generated
C++ (``c.rc = 19'(random_range(1000, 400000))``)::

   ([&]() { vlSelfRef.__PVT__random_state = ...; ... ; return (__Vfunc_random_below__539__Vfuncout); }())

In that build 928 of 1130 inlined calls are never assigned their result. The state still advances in step
with Poppy's (a printed trace of every draw matches line for line), but ``random_range`` returns its lower
bound, ``chance`` is always true and every drawn credit is 0. Filler flows then start with no credit and
no elapsed time, so their one-byte requests are denied. The bench's reference model sees the same contexts,
so both runs pass.

The experiment changed only Verilator's optimization level (``-O0``) on unchanged sources. The lost
assignments disappear (0 of 1131), and lane 0 gets 106 grants in 107 responses. That equals Poppy's own
Verilator mode (``poppy verilate``), which follows Verilator's scheduling but not this fault. These did not
help: one return statement in ``random_below``, ``-fno-life``, ``-fno-gate``, ``-fno-dfg``,
``-fno-merge-cond`` and ten other single passes, and moving the generator into a class with a static
method (the wrapper's result is lost the same way). A small module with the same functions compiles
correctly, so no reduced case is available yet.

Cause 2: order of two blocks at the falling edge
------------------------------------------------

``eco/eco3_bench.patch`` adds a CNP stream, ``always @(negedge clk)`` at line 2937 of the patched bench,
that pushes onto ``cnp_queue`` while the queue holds fewer than two entries. The port driver at line 771
pops the same queue at the same edge with blocking statements. Poppy runs the driver first, so a pushed CNP
waits one cycle. Verilator runs the stream first, so the driver offers it at once. This explains the 107
against 103 responses. Poppy's Verilator mode reports it as a known fault at line 771.

The experiment put ``#0;`` at the top of the stream block in a scratch copy, so that it always runs after
the driver. With Verilator at ``-O0`` the run then equals Poppy's exactly (103 responses, 102 granted in
lane 0, 100 and 99 in lane 1, 13,540 cycles). Poppy's result does not change.

Timescale, clock order and seeding were ruled out. Poppy gives the same result with ``--timescale``
1ns/1ps, 1ps/1ps, 1ns/1ns and 1s/1s. The bench draws from its own xorshift generator, not ``$urandom``.

Other runs
----------

Grants (responses/granted) per lane, Poppy against Verilator. The ECO 3 Verilator column is from the
sign-off bench check, the base column from a plain Verilator build with the bench's options.

================= ======================= =======================
Run               design.json             ECO 3
================= ======================= =======================
workload          5655, 5664 / 2296, 2326 5743, 5696 / 2242, 2302
miss              1776, 1718 / 413, 440   1734, 1662 / 341, 381
backpressure      2217, 2344 / 756, 842   2456, 2347 / 925, 948
core_reset        596, 640 / 179, 195     596, 640 / 172, 188
tb_reset          2871, 2819 / 2712, 2728 2873, 2816 / 2716, 2729
config            2683, 2755 / 613, 532   2683, 2755 / 611, 568
hazards           3015, 3015 / 2766, 2764 3027, 3021 / 2777, 2775
rate              1230, 1224 / 1093, 1094 1287, 1259 / 1093, 1094
target            not a run               102, 99 / 4, 4
model_cases       670, 655 / 409, 408     670, 655 / 409, 408
random +seed=1    2528, 3790 / 631, 756   2467, 3766 / 1422, 1374
random +seed=2    2535, 3011 / 395, 444   2206, 2518 / 1118, 1172
================= ======================= =======================

Every run of both descriptions depends on cause 1, because every run fetches contexts that
``random_context`` draws. Only the target run contains the CNP stream of cause 2. The sign-off bench
figures, coverage and mutant results on Verilator are therefore measured on degenerate contexts (no credit,
lowest rates), and Poppy's bench exercises the grant path far more.

Fix
---

Both causes are in locked files (the testbench and ECO 3's bench patch), which were left alone. The change
that removes them is given under Verified fix. Nothing in ``tools/bench.sh``, ``scripts/design_json.py`` or
``designs/*.json`` can reach either cause. Poppy's result is the correct one for cause 1, and the sign-off
command's Verilator options are its own. No layout or released file was changed.

Check
-----

``make bench-agree`` runs the target run in Poppy as ``tools/bench.sh`` does and in Verilator with the
sign-off bench's options, in about a minute, and compares the verdict, the grant counts, the timer lines and
the cycle count. A failed build, run or missing summary fails it. ``make bench-agree-fails`` expects the
disagreement on the released bench. Output today::

   simulator: lane 0: 103 responses (102 granted), 729 CNPs, 111 fetches, 63 write-backs, at most 4 fetches outstanding
   simulator: lane 1: 100 responses (99 granted), 730 CNPs, 108 fetches, 60 write-backs, at most 5 fetches outstanding
   sign-off:  lane 0: 107 responses (4 granted), 729 CNPs, 115 fetches, 67 write-backs, at most 5 fetches outstanding
   sign-off:  lane 1: 96 responses (4 granted), 730 CNPs, 104 fetches, 56 write-backs, at most 4 fetches outstanding
   bench-agree: FAIL, the simulators reach different outcomes in test=target
   bench-agree-fails: the disagreement of the released bench was found

``make bench-agree`` therefore fails until the bench changes land, and stands in the pending list. Its pass was
seen only on a scratch copy with the changes below. Once the bench is fixed, ``bench-agree-fails`` must run
on a copy that keeps the released bench, or it will fail in turn.

Verified fix
------------

The random helpers were moved into a class with static methods, and the three module functions were
replaced by ``let`` declarations of the same names. Verilator never inlines a class method. It calls it and
passes the result back through an output argument, so no lambda is built and no result can be lost. The
``let`` puts the class call in place at every call site, so no call site changes and the draws keep their
order and number. The seed line names the class directly, because Verilator rejects ``void'()`` around a
``let`` ("Expected statement, not let substitution"). This change and the ``#0;`` hunk of
``eco/eco3_bench.patch`` are given below as the first diff (41 changed lines in the bench). It applies with
``patch --fuzz=0`` to ``tb/`` and ``eco/``, and the ECO patches still apply on top of it.

Every form was built from ``tb/velella_rp_tb.sv`` with all ECO 3 patches and the ``#0;`` in the CNP stream,
in scratch copies outside the project. Lost results were counted in Verilator's C++ at
its default optimization, and a form that still lost results was not run.

=================================================================== =============== ================================
Form                                                                Lost results    Target run, sign-off options
=================================================================== =============== ================================
``#0;`` only, helpers as released                                   928 of 1130     4 and 4 granted, differs
``random_range`` and ``chance`` draw into a local, sites unchanged  580 of 782      not run
state update in a separate ``void`` function                        928 of 1130     not run
next state in a local, result from the local                        928 of 1130     not run
helpers static instead of ``automatic``                             928 of 1130     not run
void function with an ``output`` argument inside the helpers        580 of 704      not run
``/*verilator no_inline_task*/`` on ``random_below``                build fails     ``IMPURE``, external variable
class method behind the module function, with ``no_inline_task``    build fails     ``IMPURE``, class static
statement form in the helpers and in every draw of random_context   0               same as the simulator
class with static methods, called through ``let``                   0               same as the simulator
=================================================================== =============== ================================

In the second form ``random_range`` and ``chance`` also lose 232 of 294 and 116 of 132 of their own results,
because their nested calls now carry the draw. The released helpers are already ``automatic``, so that
candidate is the released bench. A task with an output argument cannot be called from ``random_context``,
``packet_bytes`` and the other functions that draw, so each of them and their callers would become tasks.
The void function with an output argument is the legal form inside functions, and it loses results the same
way. Moving calls out of argument lists alone cannot fix cause 1, because the lost draws of
``random_context`` stand in assignments, casts and conditions (see the generated C++ above). The class form
was chosen because it keeps the call sites and cannot regress when another site nests a draw.

With the class form, ``tools/bench_agree.sh`` on the scratch copy of ECO 3 gives::

   both: lane 0: 1 timer events among 714 CNPs of one flow
   both: lane 1: 1 timer events among 715 CNPs of one flow
   both: lane 0: 103 responses (102 granted), 729 CNPs, 111 fetches, 63 write-backs, at most 4 fetches outstanding
   both: lane 1: 100 responses (99 granted), 730 CNPs, 108 fetches, 60 write-backs, at most 5 fetches outstanding
   both: 13540 cycles, 12 management responses, 219 flows followed, at most 2 states in one
   both: BENCH PASS
   both: simulator exit 0
   bench-agree: PASS, both simulators reach the same outcome in test=target

Poppy's warnings are the same as on the released bench, shifted by six lines.

Cause 3: order of draws within one time step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run of both descriptions was then repeated in Poppy as ``tools/bench.sh`` runs it and in Verilator
with the options of ``tools/bench_agree.sh``. All 23 runs pass in both simulators, and Poppy's grants equal
those of the table above in every run. Verilator's grants are no longer degenerate, and Verilator at ``-O0``
gives exactly the same summaries as at its default level in all 12 ECO 3 runs, so no result is lost any
more. Eight runs of each description still end differently.

A trace of every draw (time, bound and state, in scratch copies only) found three places where the two
simulators take the same draws in a different order:

* The traffic block (line 1686) and the port driver (line 771) both draw at the falling edge, and the
  simulators run them in the opposite order. Poppy runs the driver first.
* ``send_request(lane, pool[lane][random_below(...)], packet_bytes())`` in ``offer_traffic``. Verilator
  evaluates the inlined ``packet_bytes`` before the pool pick, Poppy from left to right.
* Calls with several drawn arguments (``plain_context`` in ``test_tb_reset``, ``set_lane_knobs`` and
  ``make_pool`` in ``test_random``), and the sum of two draws in ``test_config``. Verilator evaluates them
  from right to left, Poppy from left to right.

From the workload trace, where the first two meet::

   Poppy                                   Verilator
   draw 2935000 bound 100 state e1ab...    draw 2935000 bound 10 state e1ab...
   draw 2935000 bound 100 state 34e5...    draw 2935000 bound 512 state 34e5...

Bound 100 is the driver's ``chance``, bounds 10 and 512 are ``packet_bytes`` and the pool pick. The next
phase of the test then starts at cycle 2643 in Verilator against 2644 in Poppy. Note that the order of the
two blocks at one edge is arbitrary in Verilator as well. With the statement form instead of the class form,
Verilator happened to run the driver first.

The fix is the second diff below, which applies on top of the first. It puts ``#0;``
at the top of the traffic block, as in the CNP stream, and draws each of those arguments into a local
variable from left to right, in Poppy's order. The two concatenations of draws were split the same way.
They gave the same order in this build, but C++ leaves the order of operands to the compiler. The other
parts were seen to be needed. Without the ``#0;`` eight runs differ, and without the split sum the config
run reads the counters in another order. The result is given below as Poppy against Verilator, granted per
lane.

================= ============================== ===============================
Run               design.json                    ECO 3
================= ============================== ===============================
workload          5655, 5664 / 5655, 5664        5743, 5696 / 5743, 5696
miss              1776, 1718 / 1776, 1718        1734, 1662 / 1734, 1662
backpressure      2217, 2344 / 2217, 2344        2456, 2347 / 2456, 2347
core_reset        596, 640 / 596, 640            596, 640 / 596, 640
tb_reset          2871, 2819 / 2871, 2819        2873, 2816 / 2873, 2816
config            2683, 2755 / 2683, 2755        2683, 2755 / 2683, 2755
hazards           3015, 3015 / 3015, 3015        3027, 3021 / 3027, 3021
rate              1230, 1224 / 1230, 1224        1287, 1259 / 1287, 1259
target            not a run                      102, 99 / 102, 99
model_cases       670, 655 / 670, 655            670, 655 / 670, 655
random +seed=1    2528, 3790 / 2528, 3790        2467, 3766 / 2467, 3766
random +seed=2    2535, 3011 / 2535, 3011        2206, 2518 / 2206, 2518
================= ============================== ===============================

The bench's whole output, apart from the simulators' own notes, is the same line for line in all 23 runs.
In the 12 ECO 3 runs the ``+debug`` lines and a trace of every draw (between 72,309 and 545,581 draws a run)
are the same line for line as well, and ``tools/bench_agree.sh`` passes with both diffs applied. With the class
form alone, Verilator gave these grants instead:

================= ============================== ===============================
Run               design.json                    ECO 3
================= ============================== ===============================
workload          5720, 5653                     5723, 5684
miss              1867, 1772                     1728, 1821
backpressure      2559, 2433                     2510, 2282
core_reset        633, 571                       605, 563
tb_reset          2827, 2839                     2831, 2840
config            2549, 2562                     2839, 2853
random +seed=1    2208, 3164                     2947, 2926
random +seed=2    2434, 2769                     3777, 4092
================= ============================== ===============================

Not checked
~~~~~~~~~~~

``make bench-agree`` was not run through make on a project tree, only ``tools/bench_agree.sh`` on the
scratch copy, which is what the rule runs. The sign-off command itself, coverage and mutants were not run on
the changed bench, and Verilator was only run with the C++ unoptimized, as ``tools/bench_agree.sh`` builds
it. ``make bench-agree-fails`` still needs a copy that keeps the released bench once the change lands.

The changes
-----------

First, the random helpers as class methods and the CNP stream after the driver:

.. code-block:: diff

   --- a/tb/velella_rp_tb.sv
   +++ b/tb/velella_rp_tb.sv
   @@ -199,25 +199,31 @@

      // random numbers, the same on every simulator

   -  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
   +  class random_source;
   +    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

   -  function automatic int unsigned random_below(int unsigned bound);
   -    random_state ^= random_state << 13;
   -    random_state ^= random_state >> 7;
   -    random_state ^= random_state << 17;
   -    if (bound == 0) begin
   -      return 0;
   -    end
   -    return int'(random_state % bound);
   -  endfunction
   +    static function int unsigned below(int unsigned bound);
   +      state ^= state << 13;
   +      state ^= state >> 7;
   +      state ^= state << 17;
   +      if (bound == 0) begin
   +        return 0;
   +      end
   +      return int'(state % bound);
   +    endfunction

   -  function automatic int random_range(int low, int high);
   -    return low + int'(random_below(high - low + 1));
   -  endfunction
   +    static function int range(int low, int high);
   +      return low + int'(below(high - low + 1));
   +    endfunction
   +
   +    static function bit chance(int percent);
   +      return below(100) < percent;
   +    endfunction
   +  endclass

   -  function automatic bit chance(int percent);
   -    return random_below(100) < percent;
   -  endfunction
   +  let random_below(bound) = random_source::below(bound);
   +  let random_range(low, high) = random_source::range(low, high);
   +  let chance(percent) = random_source::chance(percent);

      // timebase models, one for each reset synchronizer depth from 2 to 5, because the
      // bench cannot see at which tb_clk edge the accumulator starts
   @@ -3366,8 +3372,8 @@
        begin
          int seed;
          if ($value$plusargs("seed=%d", seed)) begin
   -        random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
   -        void'(random_below(1));
   +        random_source::state = random_source::state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
   +        void'(random_source::below(1));
          end
        end
        debug = $test$plusargs("debug");
   --- a/eco/eco3_bench.patch
   +++ b/eco/eco3_bench.patch
   @@ -16,7 +16,7 @@
         c.tstage = 0;
    --- a/tb/velella_rp_tb.sv
    +++ b/tb/velella_rp_tb.sv
   -@@ -2909,12 +2909,211 @@
   +@@ -2909,12 +2909,212 @@
           expect_field("rounded cut of 14 Mb/s at alpha 32768 (10.5, a tie)", seen.rc, 11);
           probe(lane, {16'h0033, 8'd43}, seen);
           expect_field("six rounded cuts from 40 Mb/s", seen.rc, 26);
   @@ -47,6 +47,7 @@
    +  logic [23:0] cnp_stream_flow;
    +
    +  always @(negedge clk) begin
   ++    #0;
    +    if (cnp_stream_on) begin
    +      for (int lane = 0; lane < LANES; lane++) begin
    +        if (cnp_queue[lane].size() < 2) begin
   @@ -229,7 +230,7 @@
       // counterexamples of the protocol models as directed cases. Cycle n is the model's
       // arbitration cycle: a request numbered n is taken at the port in cycle n - 2 + shift. A
       // fetch reaches the port one cycle later than in the model, because the port is a register,
   -@@ -3455,6 +3654,7 @@
   +@@ -3455,6 +3655,7 @@
           "config":        test_config();
           "hazards":       test_hazards();
           "rate":          test_rate();

Then each draw of one time step in a statement of its own, in the order of the project's simulator:

.. code-block:: diff

   --- a/tb/velella_rp_tb.sv
   +++ b/tb/velella_rp_tb.sv
   @@ -622,11 +622,15 @@
      // a malformed packet gets one header with status 2
      function automatic cfg_packet cfg_bad_packet(logic [7:0] opcode, logic [15:0] register, int length);
        cfg_packet packet;
   +    int unsigned upper;
   +    int unsigned lower;
        packet = new();
        packet.words.push_back({opcode, cfg_sequence, 32'h0, register});
        packet.lasts.push_back(length == 1);
        for (int i = 1; i < length; i++) begin
   -      packet.words.push_back({random_below(1 << 30), random_below(1 << 30)});
   +      upper = random_below(1 << 30);
   +      lower = random_below(1 << 30);
   +      packet.words.push_back({upper, lower});
          packet.lasts.push_back(i == length - 1);
        end
        packet.answer.header = response_header(opcode, cfg_sequence, 8'd2, register);
   @@ -1354,6 +1358,23 @@
        cmu_ready_percent[lane] = ready_percent;
      endtask

   +  task automatic random_knobs(int lane);
   +    int request_gap;
   +    int cnp_gap_value;
   +    int fill_gap_value;
   +    int delay_low;
   +    int delay_high;
   +    int ready_percent;
   +
   +    request_gap = random_range(0, 50);
   +    cnp_gap_value = random_range(0, 70);
   +    fill_gap_value = random_range(0, 50);
   +    delay_low = random_range(1, 10);
   +    delay_high = random_range(20, 300);
   +    ready_percent = random_range(40, 100);
   +    set_lane_knobs(lane, request_gap, cnp_gap_value, fill_gap_value, delay_low, delay_high, ready_percent);
   +  endtask
   +
      task automatic quiet_knobs();
        for (int lane = 0; lane < LANES; lane++) begin
          set_lane_knobs(lane, 0, 0, 0, 2, 12, 100);
   @@ -1677,7 +1698,8 @@
            continue;
          end
          if (sch_queue[lane].size() < 3 && chance(traffic_request_percent)) begin
   -        send_request(lane, pool[lane][random_below(pool[lane].size())], packet_bytes());
   +        flow = pool[lane][random_below(pool[lane].size())];
   +        send_request(lane, flow, packet_bytes());
          end
          if (cnp_queue[lane].size() < 2 && chance(traffic_cnp_percent)) begin
            flow = pool[lane][random_below(pool[lane].size())];
   @@ -1690,6 +1712,7 @@
      endfunction

      always @(negedge clk) begin
   +    #0;
        if (traffic_on) begin
          offer_traffic();
        end
   @@ -2228,6 +2251,10 @@
      // tb_rst_n alone, with traffic running
      task automatic test_tb_reset();
        logic [23:0] slow;
   +    int rate;
   +    int alpha;
   +    int credit;
   +    int since;
        int grants_before;
        int hold_grants;

   @@ -2237,8 +2264,11 @@
          set_lane_knobs(lane, 10, 30, 10, 2, 60, 100);
          make_pool(lane, 16, 6);
          for (int i = 0; i < pool[lane].size(); i++) begin
   -        preset(lane, pool[lane][i], plain_context(random_range(500, 4000), 4000, random_below(65536),
   -                                                  random_below(20000), random_below(4)));
   +        rate = random_range(500, 4000);
   +        alpha = random_below(65536);
   +        credit = random_below(20000);
   +        since = random_below(4);
   +        preset(lane, pool[lane][i], plain_context(rate, 4000, alpha, credit, since));
          end
        end
        slow = {16'h0ABC, 8'd99};
   @@ -2314,6 +2344,10 @@
      // management packets, registers and counters
      task automatic test_config();
        context_t seen;
   +    int unsigned upper;
   +    int unsigned lower;
   +    int unsigned counter_lane;
   +    int unsigned counter_index;
        logic [63:0] value;
        logic [63:0] again;
        logic [15:0] register;
   @@ -2352,7 +2386,9 @@
        for (int r = 16'h0010; r <= 16'h0019; r++) begin
          cfg_write(16'(r), 64'hFFFF_FFFF_FFFF_FFFF);
          cfg_read(16'(r));
   -      cfg_write(16'(r), {random_below(1 << 30), random_below(1 << 30)});
   +      upper = random_below(1 << 30);
   +      lower = random_below(1 << 30);
   +      cfg_write(16'(r), {upper, lower});
          cfg_read(16'(r));
        end
        cfg_wait();
   @@ -2430,7 +2466,11 @@
            0: random_parameter_write();
            1: cfg_read(16'(random_range(16'h0010, 16'h0019)));
            2: counters_read(random_below(2));
   -        default: cfg_read(16'(16'h0100 + 16 * random_below(2) + random_below(6)));
   +        default: begin
   +          counter_lane = random_below(2);
   +          counter_index = random_below(6);
   +          cfg_read(16'(16'h0100 + 16 * counter_lane + counter_index));
   +        end
          endcase
          wait_cycles(random_range(0, 60));
        end
   @@ -3310,12 +3350,18 @@
      // random mix of every event kind, misses and backpressure; the pools overfill their sets,
      // and the lanes are drained now and then so that every flow is written back and checked
      task automatic test_random();
   +    int sets;
   +    int per_set;
   +    int first_set;
   +
        run_limit = 300000;
        power_up();
        for (int lane = 0; lane < LANES; lane++) begin
   -      set_lane_knobs(lane, random_range(0, 50), random_range(0, 70), random_range(0, 50),
   -                     random_range(1, 10), random_range(20, 300), random_range(40, 100));
   -      make_pool(lane, random_range(8, 40), random_range(5, 7), random_below(200), 1);
   +      random_knobs(lane);
   +      sets = random_range(8, 40);
   +      per_set = random_range(5, 7);
   +      first_set = random_below(200);
   +      make_pool(lane, sets, per_set, first_set, 1);
        end
        cfg_gap = random_range(0, 40);
        cfg_out_ready_percent = random_range(30, 100);
   @@ -3354,8 +3400,7 @@
            quiet_knobs();
            evict(1'b1);
            for (int lane = 0; lane < LANES; lane++) begin
   -          set_lane_knobs(lane, random_range(0, 50), random_range(0, 70), random_range(0, 50),
   -                         random_range(1, 10), random_range(20, 300), random_range(40, 100));
   +          random_knobs(lane);
            end
            traffic_on = 1'b1;
          end
