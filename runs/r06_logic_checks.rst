R6: logic sign-off checks on the placed netlist
===============================================

The sign-off command ran its logic and gate-simulation checks on the netlist of the placement of R4 (files.def is
the detailed placement, so "final" below means the placed netlist, before the clock tree). First run, commit
17bbf15::

    PASS  size         2 of 2 items passed, 7 s
    FAIL  structure    5 of 6 items passed, 13 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": pix_in_data[14], pix_in_data[15]
    PASS  equiv        6 of 6 items passed, 29 s
    FAIL  crossings    2 of 4 items passed, 34 s
            fail unlisted/func: 129 crossings with no [[crossing]] entry: u_ring.u_core.config_acknowledge (clk) to ...
    FAIL  rtl          5 of 6 items passed, 196 s
            fail registers: 8 of 6233 registers' next states differ from the RTL: u_readout.u_divider.out_valid, ...
    PASS  gatesim      24 of 24 items passed, 282 s

Diagnosis and fixes, commit a52eead:

* The two pixel bits are ignored by the specification; they are now allowed with that reason.
* The 129 crossings are the ring unit's handshake levels, the two synchronized resets and the two held bundles.
  They are now entered as synchronisers, resets (in the function and BIST modes) and qualified bundles.
* The divider's valid pipeline was an unpacked array of single bits, each written in its own generate block. The
  comparison with the RTL read it as differing, while every bench run passed on the netlist; written as one packed
  vector the same logic compares equal.

After the fixes::

    PASS  structure    7 of 7 items passed, 12 s
    PASS  crossings    8 of 8 items passed, 34 s
    PASS  rtl          7 of 7 items passed, 228 s
            note: not a full proof: 183 of 22202 compare points rest on 20000 random cycles

Gate simulation ran all twelve bench runs on the synthesized and the placed netlist, each from three random starts
and from all ones, and all passed, BIST with and without a faulty memory among them. The netlist after the clock
tree and routing has not been simulated, since the layout is not routed.
