Respin eco2: the ECO on the layout with the macro grid
======================================================

Run eco1 was made on the layout of run full2. The base was then built again
with the macro grid and the context macros under a VDD bump (run ir1, commit
``76e0d5d``), so ``make eco`` and ``make eco-checks`` were run again on that
base, unchanged but for one make include that now gives the patched sources
and their synthesis for both the bench and the equivalence check. Every
figure here is from run eco2, made at ``848eadd`` with the make include of
``8961b10``.

The script found the same nets by function as in eco1 and rewired the same
four cells of the base. The spare cluster next to the AHB block kept its
name (``spare_14``), but the tree gave its flops another leaf, and ``force_q``
and ``force_commit_q`` took other flops of that cluster.

::

    eco: spare_14_2_sdfhx1_18 on clknet_leaf_10_fab_clk from clkbuf_leaf_10_fab_clk (BUFx16f_ASAP7_75t_L)
    eco: spare_14_1_sdfhx1_11 on clknet_leaf_10_fab_clk from clkbuf_leaf_10_fab_clk (BUFx16f_ASAP7_75t_L)
    eco: 30 free spare flops left on fab_clk
    eco: 20 spare cells used, 76 nets touched, 50 wires removed

``eco_registers.txt`` maps ``u_ahb.force_q`` to ``spare_14_2_sdfhx1_18`` and
``u_ahb.force_commit_q`` to ``spare_14_1_sdfhx1_11``. The crossing of the
capture flop is listed under that name in ``signoff/harq_eco.toml``.

Count
-----

::

    count by cell type:
      AO22x1        11
      INVx1          3
      NAND2x1        2
      NOR2x1         2
      SDFHx1         1
      SDFHx4         1
      gates 18 of 30, flops 2 of 3
    ECO CHECK PASS

One inverter more than in eco1, which was not looked into. The allowance of
the specification is 30 gates and 3 flops.

Route and checks
----------------

The router's iterations on the 76 touched nets read 24, 8, 3, 1, 1, 0 and 0
violations, on 8 threads, and the whole stage took 48 s. The flow's final
report of the respin reads a worst setup slack of +29.13 ps, as the base.

=================  ================================  ========================================
Check              Run                               Result
=================  ================================  ========================================
Cells and count    ``make eco-check``                PASS, 18 gates and 2 flops
Spare summary      ``make eco-spares``               20 used, 3,116 left
GDS XOR below M1   ``make eco-xor``                  PASS, 15 layers compared, 0 differences
Equivalence        ``make eco-equiv``                EQUIVALENT, 75 s
Scan shift         ``make eco-scan``                 PASS, 9 chains, 0 mismatches
Crossings          sign-off ``--only``, eco_x        PASS, 6 of 6 items, 149 s
Frozen             sign-off ``--only``, eco_x        PASS, 8 of 8 items, 225 s
Equivalence        sign-off ``--only``, eco_x        PASS, 6 of 6 items, 249 s
RTL comparison     sign-off ``--only``, eco_y        PASS, 6 of 6 items, 373 s
Structure, size    sign-off ``--only``, eco_y        PASS, 7 of 7 and 2 of 2 items
Early checks       sign-off ``--early``, eco_early   PASS (lock, sdc, constrained, exceptions)
=================  ================================  ========================================

``make eco-checks`` took 10.6 minutes in all. The spare summary by region:

::

    region                AO22x1       INVx1     NAND2x1      NOR2x1      SDFHx1      SDFHx4      XOR2x1         all
    north-west              3/45        3/93        2/46        2/46        1/83        1/11        0/48      12/372
    north-east              3/45        0/96        0/48        0/48        0/96         0/0        0/48       3/381
    middle-east             3/29        0/64        0/32        0/32        0/64         0/0        0/32       3/253
    south-east              2/48        0/98        0/51        0/51        0/96         0/0        0/50       2/395
    core                  11/381       3/781       2/390       2/390       1/770        1/11       0/392     20/3116

The other five regions use no spare. The full recorded sign-off of the
respin is part of ``make signoff`` (runs/signoff1.rst).
