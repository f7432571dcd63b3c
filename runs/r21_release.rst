r21: release bars on A0, A1 and B0, and random starts of the RTL
================================================================

Run r21 works on the build that run r20 left: a clean clone of commit 47b00ef, brought forward to commit 494b479. The commits between them change only documents, so no source, setting or layout changed. A0's and A1's final DEF keep run r13's checksums, and B0's keeps run r19's.

Release bars
------------

``make release THREADS=8`` ran sign-off's release bars (``signoff run ... --release``) on A0, A1 and B0, one level after the other. It took 5,720 s. make ended with status 2, because B0's bar fails.

.. code-block:: text

   SIGNOFF PASS iowa_mqm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS iowa_mqm_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL iowa_mqm_b0 (not signed off): 27 passed; failed: power, ir, goals; not applicable: lock, rebuilt, levels, faults

=================================  =====================  =====================  ==============================
Item                               A0                     A1                     B0
=================================  =====================  =====================  ==============================
verdict                            SIGNOFF PASS, 29 pass  SIGNOFF PASS, 30 pass  SIGNOFF FAIL, 27 pass
failed                             none                   none                   power, ir, goals
setup, slow                        +0.057 ns              +0.053 ns              +0.010 ns
hold, fast                         +0.040 ns              +0.040 ns              +0.089 ns
power, typical                     53.012 mW              53.046 mW              no figure (see below)
mutants, survivors in the draw     1 (``list_busy``)      1 (``list_busy``)      3 (``list_busy``, 11, 30)
record                             pass                   pass                   pass (21 items)
=================================  =====================  =====================  ==============================

A release bar accepts no open item. B0's three failures are therefore the three items of ``signoff/pending``. Its power and IR-drop checks stop with this message:

.. code-block:: text

   error run: power.workload is plusargs, or one of the bench's runs: test=workload,a1, test=multicast,a1, ...

The power goal then has no figure. The locked B0 limits name the workload run ``test=workload``. B0's bench runs A1's tests with ``+a1``, and the locked testbench needs ``+a1`` for A1's function. On B0's RTL the workload run without ``+a1`` ends in ``BENCH FAIL: 522 errors in test workload``, which this run repeated with the bench that sign-off built. B0's power configuration gives 34.867 mW for the run with ``+a1`` (run r19).

The clone has no locked copies beside it, so the lock check was not applicable there. In the project's checkout ``signoff lock`` gives ``LOCK PASS``: none of the 8 locked files is missing or changed, and no pending row is off the locked list. Against release 1.0.1 (run r15: A0 30, A1 31), each level counts one check fewer, which is the lock check.

B0's DRC with the kit's extra rules
-----------------------------------

``make b0-drc-full`` was first started beside the release bars, with a raised out-of-memory score. After 1,242 s the kernel ended its DRC process (7.2 GB resident, with nearly all of the machine's 47 GB in use). The release run went on. The rule then ran again alone, with 8 threads, and passed:

=========  ===================  ===========  =========  ========  =======
Revision   GDS (whole file)     Rules run    Markers    Time      Threads
=========  ===================  ===========  =========  ========  =======
B0         ``60160f95…``        862          0          4,036 s   8
=========  ===================  ===========  =========  ========  =======

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4032 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The run ends in SIGNOFF PARTIAL, as ``--only drc`` does, with the drc check passing. No shape of the database is missing from the GDS, no cell differs, and no marker appears among the 862 rules. The GDS is B0's final GDS of run r20, the file that the release bar above read. Density was not checked.

Random start values in the RTL
------------------------------

The RTL ran from random start values in the simulator's two-state trial (``--two-state=random:SEED`` for the design alone), using the locked bench's depth run with ``+a1``. The bench starts from zeros in sign-off's runs, with both reset pins low from time zero.

=========  ===============================  ===============================
Seed       A1's RTL                         B0's RTL
=========  ===============================  ===============================
1 to 3     pass                             pass
4          ``BENCH FAIL``, 106,142 errors   ``BENCH FAIL``, 106,142 errors
5 to 8     pass                             pass
9          ``BENCH FAIL``, 58,151 errors    ``BENCH FAIL``, 58,151 errors
=========  ===============================  ===============================

The first errors come in the first batch of the depth run (cycle 560 and on). One kind is ``queue 1 held a descriptor at cycle 557 while the scheduler's set had no bit for it``; another is that no event came for a queue that was empty. The counts, bytes and profile numbers of each queue sit behind that queue's clock gate, which is closed in reset in A0, A1 and B0. If the synchronized core reset starts low, it never falls. An event-driven simulator then never clears those registers, since it clears a flop only at an edge of its clear or at its own clock edge. A flop's clear in silicon acts on its level.

Two scratch copies, outside the repository, tested the cause:

- A1's RTL with the per-queue gate's enable ORed with the reset passed from seed 9.
- The unchanged RTL, with a copy of the bench that holds ``rst_n`` high for the first three edges, passed from seeds 4 and 9 on A1 and on B0.

The integration notes (Resets) give the rule for a chip's simulation. The design was not changed. B0's own gates open in reset for this reason already. Adding the term to the per-queue gates would lengthen the enable path that sets B0's worst setup slack (+0.010 ns).

Verilator's own random start (``+verilator+rand+reset+2``, which also randomizes the bench's variables) showed the same failure. On the bench that sign-off built for B0's mutants, with no mutant, the depth run failed from seeds 9 and 14, of seeds 4, 9 and 12 to 16. The same bench for A1 failed from seed 15, of seeds 9 and 12 to 16.

Mutant survivors on B0
----------------------

The release run draws the same survivors as run r20: 1 (``list_busy`` without its reset), 11 (``test_mode`` inverted in ``sync_reset_n`` of the reset synchronizer) and 30 (``ar_move`` stuck at 1 as the load condition of ``ad_bytes_base``). The bench is locked, so no test was added. Each reason below comes from reading the RTL, and none was proved.

- Survivor 11 keeps B0's new gates closed in reset in functional operation. A gated register with a clear is still cleared when the synchronized reset falls as an event. Sign-off's mutant runs start from all ones (``+verilator+rand+reset+1`` in their command lines), so each synchronizer starts high and falls. With Verilator's random start, mutant 11 passed the smoke run from seeds 1 to 3 and the depth run from seeds 4 to 8, 10 and 11. From seed 9 the depth run failed, as it does with no mutant.
- Survivor 30 shows only while a copy is held in AD and AR holds a copy of another queue whose stored byte count differs. No run was looked at for such a case.
