r23: B0's register port in reset, B0 laid out again and signed off
==================================================================

The register port's readies are registers on ``axi_clk``, loaded at one ``axi_clk`` edge for the next. They took the core's running flag, which falls together with the core reset. With ``rst_n`` first sampled low at ``clk`` edge E, the core entered reset after edge E + 1, but a ready loaded at the last ``axi_clk`` edge before that was still high at the next one, so the port took a transfer at edge E + 2 or E + 3 with the core already in reset and answered it with SLVERR (finding B5). The slave must learn of a core reset two ``clk`` edges before the core acts on it. Only the pin changes that early, and a synchronizer stage that fanned out to the slave would break sign-off's reset crossing rule, so the core reset itself was moved.

Fix
---

``b0/b0_core_reset_delay.patch`` (commit 412f9cc) gives ``iowa_reset_sync`` a ``LAG`` of plain registers after its two synchronizer stages and an output ``ahead_n`` taken from the second stage. The core instance has ``LAG = 2``, so the core reset acts four ``clk`` edges after the pin falls, and the slave's three readies also take ``ahead_n``. The ``axi_rst_n`` synchronizer is unchanged. The patch is applied first, and the two gating patches were refreshed on top of it. The gates that open in reset now take the delayed reset. A0 and A1 keep the fault, because their layouts are frozen.

The testbench takes the core reset's edge count from ``IOWA_CORE_RESET_EDGES`` (4 in B0's design description, 2 otherwise). The new run ``reset_port`` drops ``rst_n`` at a ``clk`` edge with and without ``axi_clk`` while a write (GROUP 7) and a read (ID) are offered at every ``axi_clk`` edge from E − 2 to E + N + 3, and fails on any handshake at an ``axi_clk`` edge at which the core is in reset. The design's list already holds twelve runs, so sign-off runs it as an extra bench.

.. list-table::
   :header-rows: 1

   * - ``+test=reset_port +a1`` on
     - Result
   * - A0's RTL, A1's RTL
     - BENCH FAIL, 2 errors each: handshakes at E + 2 and E + 3
   * - B0's RTL before the patch, and its synthesis
     - BENCH FAIL, 2 errors each, the same handshakes
   * - B0's RTL
     - BENCH PASS
   * - B0's synthesis and final netlist, two-state from random values, seeds 1 to 3
     - BENCH PASS

The same run on B0's final netlist from all-unknown values fails at every cycle with "a control output of the core is unknown". A scratch copy of the bench without ``scan_out`` in that check passed, so the unknown output is ``scan_out``, which the flops at the chain ends drive and which have no reset. ``make sim-netlist`` therefore starts a netlist from random values, as sign-off's gate simulation does.

B0's synthesis is proved EQUIVALENT to A1's RTL with the reset patch alone (``make b0-equiv-a1``, which now takes that RTL as its reference). Against A1's RTL without the patch the same proof ends NOT-EQUIVALENT, with the two new registers (``u_core_reset.g_lag.lag[0]`` and ``[1]``) listed without a partner. Sign-off's crossings check passes on B0: the raw ``rst_n`` still reaches only the synchronizer's first stage.

The first layout of the patched B0 (``make b0-final``, 8 threads, about 3 minutes) read +0.039 ns of setup in the flow, and sign-off's ``--only slack,electrical`` read +0.058 ns of setup and +0.086 ns of hold on it. A change of comments in ``constraints/func.sdc`` then redid synthesis, whose netlist came out the same, so no later stage ran again and the final DEF kept its checksum.

make signoff from a clean checkout
----------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit e348da9, with an empty build folder under ``/var/cache``. It took 8,880 s (2 h 28 min) and exited with status 0.

.. code-block:: text

   SIGNOFF PASS iowa_mqm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS iowa_mqm_a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS iowa_mqm_b0: 29 passed; not applicable: lock, rebuilt, levels, faults, record

========  ======================================================================  ============
Level     final DEF (sha256)                                                      as in run
========  ======================================================================  ============
A0        ``344fd748220642994b1b6f2f3633f6b1f0384de81dd30734090622fc73677c01``    r13
A1        ``479a59c8ee1a3b606a3087515b9b7a2a46ef12cd7867fa89c1a81bf4a2970770``    r13
B0        ``f5aa5dc3615e7bd62ab9f749ee6d0f5ff22c5a7529f8c50b49c615c4e0283d77``    new
========  ======================================================================  ============

=================================  =====================  =====================  =====================================
Item                               A0                     A1                     B0 (r22 in brackets)
=================================  =====================  =====================  =====================================
verdict                            SIGNOFF PASS, 28 pass  SIGNOFF PASS, 29 pass  SIGNOFF PASS, 29 pass
setup, slow                        +0.057 ns              +0.053 ns              +0.058 ns (+0.010)
hold                               +0.040 ns              +0.040 ns              +0.086 ns (+0.089)
power, typical, workload run       53.012 mW              53.046 mW              35.815 mW (34.867)
clock network power                20.947 mW              20.954 mW              10.783 mW (10.194)
IR drop                            0.258%                 0.258%                 0.126% (0.092%)
clock slew                         94.6 ps                94.6 ps                90.1 ps (90.9)
coverage, lines and branches       98.9%, 98.2%           98.9%, 98.3%           98.2%, 97.6% (98.9%, 98.2%)
mutants, all and control           29 of 30, 20 of 20     29 of 30, 20 of 20     28 of 30, 20 of 20 (27 of 30)
placed cells                       113,033                113,033                111,629 (111,867)
cell area                          1,818,221 um2          1,818,221 um2          1,818,903 um2 (1,800,413)
=================================  =====================  =====================  =====================================

A0's and A1's figures equal run r22's. B0's power rose by 0.95 mW, 0.59 mW of it in the clock network, and its cell area by 1.0%, while synthesis gave 227 cells fewer (85,082). No power split was run, so the cause is not broken down. B0 stays 9.2 mW under its 45.0 mW target.

Every own check in the command passed: the bench on A0 and A1, ``reset_port`` on B0's RTL and on B0's final netlist, the four-state check on A0 and B0, scan on all three (16 chains; 14,054 scan flops on A0 and A1, 14,059 on B0), clock-tree and spare checks on A0 and B0, the A1 reserve (0.928 and 0.974 ns), the A1 GDS XOR, ``make check-views`` on all three, the floorplan check on A0 and B0, and the four equivalence proofs.

B0's own figures from the same command:

- clock tree (``make b0-clock-tree``): ``clk`` spread 0.388 ns at slow (0.501 ns in r22), 0.249 ns behind the gates and 0.342 ns on free branches. ``axi_clk``'s mean is 0.106 ns ahead of ``clk``'s at slow, more than the 0.05 ns that the flow aims at; no limit applies and nothing fails.
- views (``make b0-check-views``): least input margin 0.775 ns at ``deq_req_valid``, least output margin 1.439 ns at ``deq_rsp_data[19]`` in the slow model; mean register arrival of ``clk`` 2.3832, 1.5258 and 1.0293 ns at slow, typical and fast, of ``axi_clk`` 2.2442, 1.4262 and 0.9710 ns.
- spares: 2.06% of the cells' area, the farthest cell 134.8 um from its cluster.

Coverage
--------

B0's coverage fell to 98.2% of lines and 97.6% of branches. Against A0's list of uncovered items, B0 adds two branches of the slave: the write poisoned because a half of it is held when the core enters reset, and a read answered SLVERR when it is taken while the core is not running. With the readies now low two edges ahead of the core reset, a transfer can no longer be taken into a core in reset, and no run holds a write half or a waiting read across the moment the core enters reset. These are listed as weaknesses, with no test added under this change.

DRC with the kit's extra rules
------------------------------

``make b0-drc-full THREADS=8`` ran on run r23's build after the command above (GDS digest ``38235c11…``). It ran 862 rules in 4,846 s and passed with no marker: 0 shapes of the database missing from the GDS, 0 cells differing. The SRAMs are black boxes, and density was not checked.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4846 s
   drc-full: 4853 s, exit 0

Not run
-------

The CI command ran beside this one on a clean clone of commit e348da9 with an empty HOME and passed in 2,561 s, and again on commit 9ea1eac beside the DRC run in 2,681 s. ``make release`` was not run, because no release was made. ``make b0-path-skew`` and ``make b0-power-split`` were not run on the new layout.
