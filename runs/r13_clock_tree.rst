R13: a shallower clock tree and a skew step in the ECO
=======================================================

R12 met every slack, but its clk tree failed the own clock check: 0.496 ns of skew and 4.215 ns of insertion
delay at the slow corner on extracted wires. The builder had made 26 levels. Behind the bank gate, whose
registers fill both spines from end to end, the tree ran east to x = 1,274 um and back west to x = 348 um,
with a buffer every 200 um, and every other branch was padded to the same depth with chains of single-fanout
buf_2 cells. By the builder's own estimate the tree's latency ran from 3486.5 to 3659.1 ps, with a skew of
172.6 ps and a largest slew at a register of 146.4 ps (Log excerpts, R13). The own clock check read::

    FAILED clk in func at slow: skew 0.496 ns from u_register.u_fftmem.u_macro/A_CLK to
      u_seq.frame_count[14]$_DFFE_PP0P_/CLK, insertion delay 4.215 ns

R13 placed the design again with the south pins kept clear of the rail stacks (commit 54d8ab7), and then
built trees on that placement, each routed and measured as the own check measures: the routed database
extracted, written as SPEF with the slow corner's 12% more wire capacitance, and read by the timer with the
final netlist. Every variant below also passes the route with no marker and meets timing.

.. list-table::
   :header-rows: 1

   * - tree
     - levels
     - builder's latency and skew (ns)
     - extracted insertion (ns)
     - extracted skew (ns)
     - 5% to 95% (ns)
   * - R12 settings (buffers 200 um apart, buf_2 to buf_16, builder aim 0.30 ns)
     - 25
     - 2.99 to 3.23, 0.239
     - 4.074
     - 0.782
     - 0.248
   * - buffers 500 um apart
     - 13
     - 1.83 to 2.02, 0.192
     - 2.531
     - 0.559
     - 0.194
   * - buffers 500 um apart, no buf_2
     - 12
     - 1.82 to 2.04, 0.218
     - 2.336
     - 0.416
     - 0.144
   * - buffers 800 um apart, no buf_2
     - 10
     - 1.64 to 1.87, 0.231
     - 2.243
     - 0.521
     - 0.187
   * - 500 um, no buf_2, builder aim 0.25 ns
     - 13
     - 1.95 to 2.11, 0.161
     - 2.423
     - 0.344
     - 0.189
   * - as above, builder aim 0.20 ns
     - 14
     - 2.09 to 2.23, 0.145
     - 2.831
     - 0.580
     - 0.171
   * - 500 um, buf_8 and buf_16 in the tree, buf_4 at the leaves, aim 0.25 ns
     - 12
     - 1.72 to 1.90, 0.176
     - 2.193
     - 0.382
     - 0.178

Distance between buffers set the depth: at 500 um a buf_16 drives a branch of the kit's clock wire with its
slew near 0.1 ns, and the insertion delay fell by 1.5 ns. Letting the builder copy the clock gates changed
nothing (it made no copy). Without buf_2 the spread narrowed, because the worst late branches were buf_2 and
buf_4 cells driving 0.2 pF of routed wire at a slew of 0.33 ns, where the builder's estimate is furthest off.
At 800 um and at an aim of 0.20 ns a few such branches came back and the skew grew. The trees were built
with the same result at four and at eight threads.

None of these trees met 0.29 ns alone. In each, the 5% to 95% spread was under 0.2 ns, and the rest was a
handful of pins at each end: the memories' clock pins 0.1 to 0.17 ns before the other early pins, and a few
register groups (u_seq.frame_count, u_rst_core) behind a long branch. Two skew steps were then tried in the
ECO stage on the routed tree of the 0.25 ns aim:

- Sizing up the highest tree buffer whose sinks were all late, one step (26 buffers). The skew grew to 0.407
  ns: the resized buffers' nets were routed again, one of them from 0.118 to 0.271 pF, and the branches beside
  them arrived later.
- A buffer in front of the clock pins of each leaf net that arrive more than the aim before the latest pin,
  so that only leaf wires are routed again, and hold repair after it. At an aim of 0.24 ns the skew was
  0.297 ns, and at 0.20 ns (1,393 pins on 226 leaf nets):

.. list-table::
   :header-rows: 1

   * - figure, slow corner, extracted
     - R12
     - R13
   * - clk insertion delay, latest pin
     - 4.215 ns
     - 2.452 ns
   * - clk skew
     - 0.496 ns
     - 0.263 ns
   * - tree buffers and delay buffers
     - 1,567
     - 1,321 and 226
   * - setup and hold in the ECO's own timing (slow, fast)
     - +0.55 ns, +0.05 ns
     - +0.47 ns, +0.09 ns

The flow now builds the tree at 500 um without buf_2 and an aim of 0.25 ns, and the ECO's skew step aims at
0.20 ns (commit 8f2acd5). The ECO's own extraction reads the skew about 0.04 ns under the own check, so the
aim leaves 0.03 ns against the specification's 0.29 ns. Not tried: a trunk built by hand up the channel, and
moving late registers to earlier leaves.

The first layout built this way failed sign-off's electrical check: 12 memory data pins of banks 1 and 3 were
over their slew limit at the slow corner (0.91 ns against 0.595 ns), each behind a hold cell that the ECO had
added to meet the hold of a memory whose clock pin the skew step had delayed. The cell drove 0.110 pF of routed
wire, three times its estimate::

    fail slew/func/slow_1p08V_125C: 12 pins over; worst u_accum.g_bank[3].u_bank.u_mem.u_macro/A_DIN[18]
      0.9118 ns (at most 0.5952)

The ECO stage now repairs slew and capacitance as well as timing, with a 15% margin for sign-off's larger wire
capacitance at the slow corner, and runs twice, the second time on the first run's routed result, where such
wires can be seen (commit 618b5fa). On that layout the second run found nothing to change, and sign-off's
layout, timing, power and logic checks passed, 19 groups, with the electrical check clean::

    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=116.57 ... setup_slack_ns=0.53994 hold_slack_ns=0.065074 ...

The own clock check on that layout: skew 0.263 ns, insertion delay 2.452 ns for clk, and 0.058 ns and 1.233 ns
for ring_clk, at the slow corner. DRC, LVS and the function groups were left to the full run.
