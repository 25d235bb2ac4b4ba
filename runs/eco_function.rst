Respin function: bench on the patched RTL
=========================================

The metal-only respin changes the base RTL through ``eco/rtl.patch``. The
ingress ready threshold ``READY_FREE`` falls from 3 to 2, and CTRL[1] becomes
the force bit ``force_q``, with a synchronous reset from the fabric reset. It
is copied into ``force_commit_q`` when a command is accepted, and that copy is
ORed into the new-transmission bit that the core takes from STAGE4. CTRL reads
the force bit back in bit 1, and STAGE4 still reads what was written. The
bench change is ``eco/tb.patch``. Neither patch touches ``rtl/`` or ``tb/``.

Sources and targets
-------------------

``make eco-src`` copies ``rtl/``, ``tb/`` and ``models/`` into
``build/eco/src`` and applies both patches there with ``patch -p1 --fuzz=0``.
A hunk that does not apply stops make. This was seen with a copy of the RTL
patch whose context line had ``QDEPTH = 5``::

    patching file rtl/harq_pkg.sv
    Hunk #1 FAILED at 13.
    1 out of 1 hunk FAILED
    make: *** [eco/eco.mk:21: .../build/eco/src/.patched] Error 1

``make eco-bench`` builds the bench on the patched sources in Verilator and
runs the twelve base runs and the five respin runs. ``make eco-synth``
synthesizes the patched RTL with the base's synthesis command into
``build/eco/synth/cromarty_harq.v``. To change the bench, run ``make
eco-tb-edit``, edit ``build/eco/edit/b/tb``, and run ``make eco-tb-patch``,
which writes the patch back. After a merge into ``tb/``, run the two targets
again and mend by hand whatever did not apply. The round trip on the
committed patch gives the same file.

The sign-off configuration ``signoff/harq_eco.toml`` reads
``designs/harq_eco.json``, which names the sources under ``build/eco/src``,
so you must run ``make eco-src`` before it.

Runs
----

The design file allows twelve runs, and the base uses all twelve. Each
respin run therefore also runs after the base run of the same subject, as
rows R12 and R15 of the Design review plan for the force bit, and runs alone
with ``+test=NAME``. The tasks sit in one block near the end of the bench,
and the dispatch has two added lines.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Run
     - Also after
     - What it checks
   * - ``ready_edge``
     - ``backpressure``
     - Four one-layer QPSK allocations with E = Ncb = 256 at rows 0, 8, 80
       and 88, whose bank fold is 0, so that group g of each puts both its
       words into one bank. Group g of three allocations, sent back to back,
       fills that queue to four entries (two free), and ready must stay high.
       Group g of four fills it to five (one free), and ready must fall. In
       either case it must be high 15 cycles after the last beat. Seven
       bursts of each size.
   * - ``force``
     - ``k0``
     - CTRL reads 0x1 after reset, 0x3 after a write of all ones, and 0x2 and
       0x1 as written. With force set, two retransmissions (STAGE4[20]
       written 0 and read back 0) are overwritten: no fill, and the one with
       k0 = 0 drains shortened. With force clear, a retransmission in the
       same slot and region combines with its fill.
   * - ``force_pending``
     - ``backpressure``
     - Force cleared just after a forced command, with STATUS[0] still 1: the
       commit overwrites. With the core held in reset, a combining command,
       then force set, then a second command dropped with ERR[4]: the commit
       combines, and the next accepted command is forced.
   * - ``force_reset_fab``
     - ``reset_fab``
     - The fabric reset pin falls at seven times, from 3.5 ns before to
       20.5 ns after the start of a forced command. A read in the first cycle
       after release gives CTRL 0x1, and a combining commit follows at once.
       A forced commit that BUSY shows taken must be overwritten. Force
       written in the first cycle after a release takes effect and forces the
       next commit.
   * - ``force_reset_core``
     - ``reset_core``
     - CTRL keeps 0x3 through a core reset. A forced command written with the
       core in reset and force cleared while it is pending is taken after
       release as forced, while a beat for an idle slot, valid in the first
       cycle after release, is dropped with ERR[0]. The next retransmission
       combines. After a core reset with force set and no commit, the next
       retransmission is forced.

A forced retransmission is modelled as a new transmission, which the bench's
model already computes, and is staged with STAGE4[20] clear. No expectation
of a base run changed: the twelve base runs pass unchanged on the patched RTL
(``make eco-bench`` with the base bench, before the bench patch). None of
them reads CTRL[1] or depends on the exact queue level at which ready falls.

Wrong RTL
---------

The nine runs that carry respin checks (``reset_core``, ``reset_fab``,
``backpressure``, ``k0`` and the five respin runs) were run on four copies
of the RTL, each built like ``build/eco/src``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - Outcome
   * - Base, ``READY_FREE`` 3 and no force bit
     - All nine fail: ready fell with two free entries in 7 of 7 bursts, CTRL
       reads 0x1 after a write of all ones, forced commits wait for a fill
       until the watchdog.
   * - ``force_q`` ORed into STAGE4[20] without the copy
     - ``reset_core``, ``backpressure``, ``force_pending``,
       ``force_reset_fab`` and ``force_reset_core`` fail, where the core
       copies the bit after the force was written.
   * - Copy taken on every CMD write, dropped ones included
     - ``force_pending`` and ``backpressure`` fail: the combining commit is
       overwritten.
   * - ``force_q`` without reset
     - ``reset_fab`` and ``force_reset_fab`` fail: CTRL reads 0x3 after the
       fabric reset, and the next retransmission is overwritten.

The first version of ``force_pending`` let the third copy pass. The core had
copied the staging words within a few fabric cycles of the command, before
the dropped command's data phase, so the wrong copy came too late to matter.
Holding the core in reset keeps the commit pending past the later writes,
and the run now fails on that copy.

The first version of ``force_reset_fab`` let the pin fall only after the
command had started, and every forced commit was taken (7 of 7). A command
whose data phase is in reset is ignored, and the request, once raised, was
always seen by the core. The run now starts the pin up to 3.5 ns before the
command, and requires both outcomes: 5 of 7 taken.

Sign-off runs
-------------

``signoff run signoff/harq_eco.toml --only lock,design,bench --out
build/signoff/eco_bench`` (run ``eco_bench``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        16 of 16 items passed, 75 s
    figures: bench_llr_per_cycle=7.98 bench_cycles=24166 bench_peak_llr_per_cycle=16 bench_latency_cycles=12

``--only coverage,mutants --out build/signoff/eco_mut -j 8`` (run
``eco_mut``, 10 minutes 16 seconds)::

    PASS  coverage     3 of 3 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 612 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Respin
   * - Bench runs passing
     - 12 of 12 (``base_bench``)
     - 12 of 12 (``eco_bench``)
   * - Workload, LLRs a cycle
     - 7.85 over 24,560 cycles (``base_bench``)
     - 7.98 over 24,166 cycles (``eco_bench``)
   * - Peak, LLRs a cycle
     - 16 (``base_bench``)
     - 16 (``eco_bench``)
   * - Latency, cycles
     - 12 (``base_bench``)
     - 12 (``eco_bench``)
   * - Line coverage
     - 99.9% (``full2``)
     - 99.9%, 1,222 of 1,223 (``eco_mut``)
   * - Branch coverage
     - 98.9% (``full2``)
     - 98.9%, 439 of 444 (``eco_mut``)
   * - Mutants over all modules
     - 26 of 30 (``full2``)
     - 26 of 30, 2 more proved equivalent (``eco_mut``)
   * - Mutants in control logic
     - 18 of 20 (``full2``)
     - 18 of 20 (``eco_mut``)

``base_bench`` is ``signoff run signoff/harq.toml --only bench`` on the base
RTL, run beside the respin's. The lower ready threshold raised the workload
rate by 1.7%.

None of the 52 mutants drawn (two of them replaced as proved equivalent)
lies on the respin's lines. The six survivors
are in base logic (two in the write arbiter's grant, one each in the address
generator's same-value matrix, the wake-up error OR, a bank's write row and
a queue's mask), so no test was added for them. The four wrong copies above
stand in for mutants of the new logic. The one line left uncovered is the
read of an unmapped register address, as in the base.

Synthesis and crossings
-----------------------

``make eco-synth`` synthesized the patched RTL, and the netlist target of
``make synth`` the base RTL beside it. Setup is synthesis's own estimate of
the layout against the 904 ps core clock.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - RTL
     - Cells
     - Registers
     - Area (um2)
     - Setup (ps)
   * - Base
     - 117,241
     - 16,717
     - 18,802.6
     - -26
   * - Respin
     - 119,037
     - 16,719
     - 19,002.7
     - -29

The two added registers are ``u_ahb.force_q`` and ``u_ahb.force_commit_q``.
Where the other 1,794 cells come from was not looked into. The metal-only layout keeps the base's cells,
so this netlist serves only as the configuration's ``synth`` file.

The crossings check needs the final netlist, which does not exist yet. For a
trial, a DEF of the synthesized netlist with a floorplan only, written by
OpenROAD, was given as ``def`` in a copy of the configuration (run
``eco_cdc``, ``--only crossings``). In the functional mode every crossing is
listed, and the qualified entry takes the new one::

    func  u_ahb.force_commit_q  fab_clk  u_commit_cdc.cm_newtx  core_clk  qualified/u_ahb.x1_q

The shift mode failed on that netlist with 2,725 crossings from the reset
pins that no entry lists. The base's entries were written for the routed
netlist with its scan chains stitched, and this was not looked into further.

The ready threshold is not a tie connection in the base netlist. The plan
(section The respin) has ``READY_FREE`` enter the eight queue comparators as
a 2-bit value from tie cells that synthesis keeps, so that the respin changes
one tie. In the base RTL it is a plain ``localparam`` in the comparison
``queue_count > QDEPTH - READY_FREE``, and the base netlist above holds one
TIEHI cell, which drives ``ahb_hreadyout`` among others, and one TIELO cell,
which holds the test enable of the inferred clock gates. The respin's
threshold therefore needs a change to the comparator logic, not a tie,
unless the base is rebuilt.

Not checked
-----------

* Gate-level simulation, the netlist and layout checks, and crossings on
  the respin's layout, which the ECO stage has not written yet. The
  ``[frozen]`` table is left to that stage.
* The crossings check in shift mode on any netlist of the respin.
