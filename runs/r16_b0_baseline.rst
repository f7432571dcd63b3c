r16: revision B0's baseline
===========================

Revision B0 starts from A1's sources laid out with A0's flow and settings, so that every later gain is measured against a layout of the same function. The only setting that differs from A0's is ``flow/b0/baseline.tcl``: the nets that A0 keeps by name and do-not-touch for A1's metal-only scripts are ordinary nets, since A1's logic is already in the sources (with them kept, placement stops with ODB-0372 at ``count_read_zero``, which A1's RTL connects to a register). The layout and its checks ran on the working tree of commit b4f01e6 with 8 threads for the flow and 4 for the rest:

.. code-block:: text

   make b0base-final
   signoff run signoff/iowa_mqm_b0_power.toml -D b0_dir=build/iowa_mqm_b0_base --only power
   make b0base-clock-branches b0base-power-split b0base-path-skew ANALYSIS_DIR=ANALYSIS POWER_DIR=POWER

The flow took about 4.5 minutes to the final layout, which meets timing in the flow (slow +0.019 ns setup, fast +0.041 ns hold after the routed repair).

The power check of B0's main configuration cannot run on this bench: the locked B0 limits name the workload run ``test=workload``, but the runs of A1's bench carry ``+a1`` and are named ``test=workload,a1``, so the check stops with "power.workload is plusargs, or one of the bench's runs". The figures below come from ``signoff/iowa_mqm_b0_power.toml``, which runs the same check on the same files with the run's plusargs (``+test=workload +a1``).

Power
-----

=========================  =========  ========  =========  ========
Part                       Instances  Internal  Switching  Total
=========================  =========  ========  =========  ========
clock tree (buffers)       5,318      10.801    10.206     21.007
clock gates                144        0.294     0.007      0.301
registers                  14,057     19.999    0.761      20.760
SRAMs                      18         2.271     0.006      2.277
other logic                275,429    1.811     7.511      9.322
leakage, every instance                                    0.028
total                      294,966    35.176    18.491     53.694
=========================  =========  ========  =========  ========

Figures in mW at the typical corner, each sum equal to sign-off's figure. A1's sign-off read 53.05 mW, so the baseline is 0.64 mW above it (the same tree builder on a layout placed afresh). The clock network by part: trunk 3.91 mW, gates 0.30, gated subtrees 0.64, free logic branches 7.24 (3,061 registers, 2.4 uW each) and channel and SRAM branches 9.01 (400 sinks, 22.5 uW each). With every gate open, the nets behind the gates would switch 154 pF, about 28.5 mW (an estimate at 1.2 V).

Clock spread and worst paths
----------------------------

``clk``'s registers arrive from 2.106 to 2.408 ns at slow (0.302 ns). The channel leaves stand at the channels' mouths as in A0, 189 of 240 of them with one register.

``make path-skew`` lists the 100 worst setup endpoints at slow with sign-off's extraction method. On A0's final layout they have +0.042 to +0.323 ns of slack and a capture-minus-launch skew of −1.193 to −0.120 ns as the timer takes the arrivals (early capture, late launch), and −1.000 to +0.121 ns (mean −0.012 ns) by mean arrivals. 81 are SRAM read paths into the descriptor capture registers, 16 run from the queue state and admission registers into byte and count registers, and 3 are enables of per-queue gates. On the baseline they have +0.019 to +0.193 ns and −1.109 to −0.148 ns, mean by mean arrivals −0.130 ns. No worst path has positive skew, so none leans on it.

Not run
-------

No whole sign-off run was made of the baseline. A first slack check ran with a configuration that lost ``related_clocks`` to a misplaced ``[vars]`` table and is not counted. The spares, scan and floorplan checks were not run on it.
