The stale group (stale1)
========================

A group past E that the detector leaves open while its slot drains was
completed after the slot had been committed again, and written into the new
allocation. The interface specification (Acceptance) drops every beat of a
group that began before its slot entered DRAIN with ERR[1] and leaves the
soft buffer unchanged.

Cause and mend
--------------

The open group in the regroup (its next layer, slot, nu and Qm) had no link
to the allocation it began in. Its later layers are taken in any slot
state, as they must be, and the completed group went to the address path,
which checks its LLRs against E through the slot's remaining count. A new
commit reloads that count, so the LLRs passed and were written with the new
context.

A slot leaves ACTIVE only when a beat ahead of the open group reaches E.
The regroup now marks each half of the layer buffer whose group sees its
slot in any other state, and keeps the mark until the half takes a new
group. A beat held in the regroup's output register is marked the same way.
Marked beats leave with ``rg_stale``, and the address path takes them as
wholly past E, so they write nothing, move no counter and set ERR[1] as any
LLR past E does. The cost is three flops and a slot lookup for each half
and for the output register, none of them on the datapath. The beats keep
their timing through P1 to P3, so the clock still runs until their error
events, and the errors run's check of that timing passes unchanged.

Cases
-----

The errors run sends three forms of the fault by default:

#. A four-layer QPSK allocation of three groups (Ncb 4,096) is sent with
   the layer 0 beat of a fourth group and drains. Its slot is committed
   again as a retransmission (Ncb 512, one layer), and the open group's
   other layers come once four fill beats are taken.
#. A two-layer QPSK new transmission (Ncb 4,096, k0 0, E 64) is sent with
   the layer 0 beat of a third group right behind its four beats, and
   drains. Its slot is committed again as a 256QAM three-layer new
   transmission, and once STATUS reads 0 the open group's layer 1 comes,
   then the new allocation's beats.
#. As 2, with a 256QAM three-layer retransmission (Ncb 900) whose fill is
   held until the layer is taken, 40 cycles after the commit.

Each ends with a check that ERR reads 0x02, and the scoreboard compares
every drain beat with the reference model.

Runs
----

Both runs are ``harq_tb +test=errors`` at the default seed, built as
``scripts/run_bench.sh`` builds it, with the testbench of ``3df872b``. The
testbench prints only its first 40 errors, so the run on the RTL before the
mend (``c9fd1f0``) was repeated on a copy of that testbench, kept outside
the repository, that prints them all::

  phase: group past E left open through a drain, continued while the slot fills again
  [6392000] ERROR ldpc alloc 27 position 0: -62, expected 24 (alloc 27 slot 24 Qm 2 layers 1 E 200 Ncb 512 F 0@332 k0 0 base 0 retx)
  phase: group past E left open through a drain, continued behind a new commit of its slot as a new transmission
  [6704000] ERROR ldpc alloc 29 position 0: -81, expected 35 (alloc 29 slot 25 Qm 8 layers 3 E 384 Ncb 2048 F 0@1002 k0 0 base 0  new)
  [6783000] ERROR ERR 100011 after a group past E continued behind a new commit of its slot as a new transmission, expected 000010
  phase: group past E left open through a drain, continued behind a new commit of its slot as a retransmission, ahead of its fill
  [7121000] ERROR ldpc alloc 31 position 435: -14, expected -116 (alloc 31 slot 26 Qm 8 layers 3 E 384 Ncb 900 F 0@22 k0 435 base 0 retx)
  125 errors
  BENCH FAIL

In case 2 the stale layer brought the new allocation to E early, so its
last beats were dropped with ERR[0] and ERR[5].

On the mended RTL (``3df872b``)::

  phase: readies fall 37 cycles after the release, 31 after the last drain handshake
  phase: layer 1 of the open group taken at cycle 7339, 0 fill beats taken by then
  phase: layer 1 of the open group taken at cycle 7725, 0 fill beats taken by then
  BENCH PASS

===============================  =====================  =====================
Case                             RTL before the mend    Mended RTL
===============================  =====================  =====================
1, continued during the fill     13 wrong beats on      pass
                                 each drain port
2, new transmission              24 wrong beats on      pass
                                 each drain port, ERR
                                 0x23
3, retransmission, fill held     25 wrong beats on      pass
                                 each drain port
===============================  =====================  =====================

What stays open
---------------

- The whole bench (twelve runs) passes on the mended RTL at the default
  seed. It was not run at other seeds or at gate level outside the sign-off
  command.
- The mark on a beat in the output register rests on the reading above, no
  case holds a marked beat there while its slot is committed again.
- Mutant 92 acts only through a lane request for a slot in FILL. With the
  mend a stale group's beats ask for no unit, so by that reading 92 is
  equivalent at the ports. This is not a proof.
