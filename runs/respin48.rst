Respin on the 48% outline (respin48)
====================================

The respin ``harq_eco`` was built again by ``make eco eco-src eco-synth`` on
the routed base of run out48b (commit ``4a8c76c``, record Floorplan at 48%
for the unit pool), and ``make eco-checks`` ran on the same build. The ECO
script is unchanged. It found its taps and free spares in the new layout by
itself, rewired 19 spare cells and touched 78 nets, and the router left no
violation after four passes::

  eco: 18046 registers, 3360 spare cells in the base
  eco: spare_6_3_sdfhx1_27 on clknet_leaf_1_fab_clk from clkbuf_leaf_1_fab_clk (BUFx12f_ASAP7_75t_L), scan from spare_6_0_sdfhx1_3 to ...
  eco: spare_6_2_sdfhx1_19 on clknet_leaf_1_fab_clk from clkbuf_leaf_1_fab_clk (BUFx12f_ASAP7_75t_L), scan from spare_6_3_sdfhx1_26 to spare_6_1_sdfhx1_10
  eco: 30 free spare flops left on fab_clk
  eco: 19 spare cells used, 78 nets touched, 53 wires removed
  eco: detailed routing left no violations

Results
-------

==================================  ==================  ========================================
Check                               Limit               respin48
==================================  ==================  ========================================
Cells of the base changed           0                   0 of 390,642 (ECO CHECK PASS)
Spare gates and flops used          <= 30, <= 3         17 (11 AO22, 2 INV, 2 NAND2, 2 NOR2), 2
Layers below M1 against the base    identical           0 differences (GDS XOR PASS)
Equivalence to the patched RTL      proved              proved (equiv: PASS)
Scan shift through every chain      0 mismatches        9 chains, 0 mismatches (SCAN SHIFT PASS)
Idle power against workload power   <= 15%              8.91%, 3.901 against 43.780 mW (PASS)
==================================  ==================  ========================================

The two spare flops that the respin uses (for ``u_ahb.force_q`` and
``u_ahb.force_commit_q``) hang on ``clkbuf_leaf_1_fab_clk``. Measured from
cell origins in the final DEF, that is the nearest of the 14 ``fab_clk``
leaf buffers to each of them (9.9 and 12.1 um, against 12.0 and 13.6 um to
the next). Both stay in chain 8, between other spare flops and the
``u_err_cdc`` flops. The used spares lie in the north-west of the core
(11 of 19), near the AHB slave.

Idle power
----------

``make eco-idle-power`` runs the idle power check on the respin's netlist
with the patched bench (``eco/tb.patch``). It was added because run
signoff3 did not measure the respin's idle power. On the respin of the
earlier outline (the build of commit ``fc757f5``) it gave 3.611 mW idle
against 42.932 mW under the workload, 8.41%.

Crossing list
-------------

The respin's sign-off configuration names, in its crossing entry for the
AHB staging words, the spare flop that stands for ``u_ahb.force_commit_q``.
On the earlier outline that was ``spare_6_0_sdfhx1_3``. In the respin of
out48b it is ``spare_6_2_sdfhx1_19``, as ``eco_registers.txt`` lists it. A
first start of the respin's sign-off failed its crossing check on the old
name::

  FAIL  crossings    4 of 6 items passed, 876 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_6_2_sdfhx1_19 (fab_clk) to u_commit_cdc.cm_newtx (core_clk).

With the new name the crossing check alone passes (``signoff run
signoff/harq_eco.toml --only lock,crossings``, 6 of 6 items). The name
changes whenever the ECO stage picks another spare, so ``make eco-checks``
now compares every spare name in the configuration with
``eco_registers.txt`` (``make eco-names``). It passes on respin48 and fails
on the configuration of the earlier outline.

Not run
-------

The respin of out48b was not timed by the sign-off command, and its full
sign-off is not in this record.
