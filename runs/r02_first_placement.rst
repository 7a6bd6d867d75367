R2: first placement on the designed floorplan
=============================================

The flow ran on the full RTL (commit 539ff4a) through synthesis, floorplan, scan flop swap, power grid, global
placement, scan stitching and detailed placement in 55 s at four threads. The floorplan printed::

    floorplan: cell area 679934 um2 with scan flops, macros 2831995 um2
    floorplan: core 2468.64 x 1765.26 um, utilization 51.99%
    floorplan: spine A 209.71 um, spine B 209.71 um (104.85 um under the keep-out), projection channel 62.52 um
    floorplan: vertical channel 115.20 um
    floorplan: fit test (channel at least 100 um, spines at least 170 um): holds

An earlier placement left bank 4's read register in spine B, across the macro from its data pins, and missed by
0.42 ns on the macro read path. The memory wrappers' registers are now held in a 20 um strip along the macro's pin
edge, and each read register is moved under the data pin it reads after global placement. With that the worst
paths at the slow corner with ideal clocks are::

    slack  cells  start -> end
    0.511  38     g_bank[5].u_bank.select_read -> pending[35]       (read-add-write)
    0.523   4     g_bank[7] macro A_DOUT[5] -> u_mem.dout[5]
    0.539  47     u_divider.stage_remainder[6][0] -> out_quotient[0]
    0.676  53     u_projmem.a_dout[1] -> u_project.total[25]
    0.760  34     u_fftmem.b_dout[15] -> u_fft.product_2[22]

WNS is +0.51 ns and TNS 0, against the target of -0.47 ns. The memory strips raise the minimum density in the rest
of the core to 0.66, so the plan's 65% local density is exceeded there; routing will show whether that matters.

.. list-table::
   :header-rows: 1

   * - figure
     - before (read registers free)
     - after (held at the pin edge)
   * - WNS slow corner (ns)
     - -0.42
     - +0.51
   * - TNS (ns)
     - not recorded
     - 0.00

Not checked in this run: hold (no clock tree yet), extracted parasitics, congestion and the sign-off's slack,
electrical, crossings and structure checks. The equivalence of the stitched netlist with the RTL passed, and the
early sign-off run passed constrained, sdc and exceptions in all three modes.
