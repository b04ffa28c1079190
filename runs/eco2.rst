ECO 2: bottom-lost alarm in metal alone
=======================================

ECO 2 adds the read-only register ``FAIL_RUN`` (0x18), the count of fits in a row without a valid
result, and makes ``STATUS_SEL`` = 10 drive the ``status`` pad high while the count is 4 or more, so
that the navigation computer sees a lost bottom without polling the host link (interface document,
Registers and Status pad). It is made in metal alone on release 2.0's routed chip, on its spare cells,
and released as release 2.1 of the same die and package. The RTL, testbench, model and case generator
on main stay release 2.0's, so ``make`` still builds release 2.0's databases; ``eco/`` holds the
patches that ``make eco-sources`` applies to copies, and the lane is not changed.

Patch
-----

``eco/rtl.patch`` adds the count to ``cvl_regs``: it counts on the event that sets ``ERR``'s
``FIT_FAIL`` flag, holds at 255, clears on a fit with status bit 0 set and on the reset that clears
``ERR``. The bench patch and the register unit bench are described in the verification plan (ECO 2).

The patch for the layout is a delta between nets that release 2.0 already has (``eco/eco2_delta.sv``,
cut points in ``eco/eco2_cuts.txt``):

- the eight count flops and their logic, fed by the fitter's inverted ``fit_done`` (the output of
  ``remap20633``) and ``fit_status[0]``;
- the status choice, ORed into the released ``pad_choices[status_sel]`` term (``_51057_``) ahead of
  the buffers that feed the pad register;
- the read of 0x18, ANDed into the inverted read term of each of the eight low bits of
  ``resp_data``, at the input of the gate that loads the response.

The release gives 0 for both terms at the new select and address, so each is an OR into the old
one. The whole cones of ``resp_data[7:0]``, which ECO 1's method would copy from a synthesis of the
changed RTL, hold the register file's read mux. Synthesized from the spare types and the tie cells
alone (``make build/flow/eco2/delta/synth.v``), the delta takes 88 cells:

.. list-table::
   :header-rows: 1

   * - Type
     - Patch
     - Repair
   * - ``sdfrbpq_1`` (as ``dfrbpq_1``)
     - 8
     - 0
   * - ``inv_1``
     - 23
     - 0
   * - ``nor2_1``
     - 17
     - 0
   * - ``nand2_1``
     - 15
     - 0
   * - ``o21ai_1``
     - 15
     - 0
   * - ``a22oi_1``
     - 7
     - 0
   * - ``xor2_1``
     - 3
     - 0
   * - ``buf_2``
     - 0
     - 4

Stage
-----

``make eco`` runs ``flow/eco2.tcl`` on release 2.0's ``final.odb``, in 7 s at 8 threads, and then
merges, seals and fills the GDS as the flow does (2.5 min). The integration notes ("Metal-only
changes") give the procedure. Its log at commit b5cd2bd:

.. code-block:: text

   eco: 52 cells in the flops' cones choose first
   eco: 88 spares used, 88 new nets
   eco: 4 spare buffers drive nets of six loads or more
   eco: 8 flops join the chain to u_pad_hout_data6/c2p in front of u_host_tx.frame\[40\]$_DFFE_PN0P_
   eco: 173 nets to route
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The 92 spares used lie in 15 islands over the registers block and the host link, mapped in red in
``runs/turkana_cvl_eco2_spares.png``; ``build/flow/eco2/spares_used.txt`` gives each with its patch
cell, place and distance to the mean of the pins on its nets. By island: 017 (17), 018 (18), 011
(15), 010 (12), 027 (7), 009 (4), 026 (4), 008 (3), 028 (3), 012 (2), 016 (2), 019 (2), 007, 015
and 025 (one each). The mean distance is 44 um for inverters and AOI22s, 91 um for the flops and
196 um for the OAI21s, of which seven came from 200 to 320 um away (run record "Spare cells", Verdict
after ECO 2).

The 173 nets routed again are the 92 new nets and 81 released nets that gained or lost a pin
(cut-point sources and their buffered copies, the nine moved loads, the scan enable and scan data
nets at the join, the reset copies and the spares' tie nets, ten of which lost every load and keep
no wire). Before the first sign-off run the bound was set at 400, twice an estimate of about 200 from
the patch (``signoff/turkana_cvl_eco2.toml``). Sign-off counted 192 nets rerouted on the first layout and 193 on this one.

The new flops take the registers' reset, keep their own clock leaves, and join the chain to
``hout_data[6]``, which grows from 1,189 to 1,197 flops, in front of ``u_host_tx.frame[40]``, a flop
on the core clock's tree, with no lockup latch. The chain list, the scan procedure's counts and the
scan-shift simulation follow the new netlist (``build/flow/eco2/chains.txt``).

Masks
-----

The GDS of ECO 2 was compared with release 2.0's layer by layer, over the merged shapes of the whole
tree, fill included (``make masks-check CHIP_LAYOUT=build/flow/eco2``, 57 layers in 10 min at 8
threads). Eight masks changed: ``Via1``, ``Metal2``, ``Via2``, ``Metal3``, ``Via3``, ``Metal4``,
``Via4`` and ``Metal5``. ``Metal1`` (drawing, pin and fill), every base layer, ``TopVia1``,
``TopMetal1``, ``TopVia2`` and ``TopMetal2`` are equal. The same comparison fails on the lane's GDS
with one box added on ``Metal1`` and passes it, as changed, with the box on ``Metal3``
(``make mask-cases``).

ECO 2 adds 128 ``Via1`` cuts and removes 46, counted once from the layout: the ``Via1`` shapes of
ECO 2's GDS that release 2.0's lacks, and the reverse (mask comparison, its ``added`` and
``removed`` columns, in make signoff of a clean checkout of 6c79869). Earlier records gave 125 (this
record) and 129 (the README and the release record); neither was counted from the layout: 129 is the
number of ``Metal1`` changes that sign-off's frozen check listed, net by net, in its run of dfc55f1,
and the source of 125 is not recorded.

Sign-off's ``[frozen]`` check holds ports, pins, pin order, outline, placement, base layers and the
clock tree, with no cell added, removed, resized or moved, and of the layers the grid's top ones,
``TopVia1``, ``TopMetal1``, ``TopVia2`` and ``TopMetal2``. The check reads a layer as its wires, vias
and fill, so each new ``Via1``, whose ``Metal1`` enclosure lies inside a spare's pin, is a change on
``Metal1``; every used spare needs one, so a change on these spares must leave ``Metal1`` out of the
table. In the first release run, of dfc55f1, the table still held ``Metal1``, its item failed on the
new vias, and a pending row called that a fault of sign-off. It was not: the check reports what it
says it checks. The table now holds the top layers alone, the row is gone, and the mask comparison
above is the record that the ``Metal1`` mask, its pins and its fill are unchanged.

Timing
------

Sign-off's worst slack by mode and corner, release 2.0 (``turkana_cvl``) beside release 2.1
(``turkana_cvl_eco2``), both from make signoff of a clean checkout of dfc55f1. Only the slow
corner's register-to-register setup moved to a new path, ECO 2's count; every other figure is on the
same path as in release 2.0 and within 0.02 ns of it. Memory-test mode gives the functional figures.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, reg to reg (ns)
     - Setup to pads (ns)
     - Hold (ns)
   * - func, slow
     - +0.979 / +0.791 (``spare_011_01`` to ``spare_018_00``)
     - +0.662 / +0.662
     - +0.344 / +0.344
   * - func, typical
     - +3.041 / +3.040
     - +1.194 / +1.193
     - +0.199 / +0.199
   * - func, fast
     - +3.724 / +3.724
     - +1.472 / +1.471
     - +0.113 / +0.113
   * - shift, slow
     - +2.702 / +2.684
     - +1.077 / +1.073
     - +0.225 / +0.222
   * - shift, typical
     - +4.704 / +4.695
     - +4.062 / +4.060
     - +0.137 / +0.135
   * - shift, fast
     - +5.849 / +5.844
     - +5.601 / +5.599
     - +0.076 / +0.075

The flat timing across the lanes gives ECO 2 a worst setup of +0.597 ns (host-out, as in release 2.0)
and a worst hold of +0.056 ns in shift (the lockup latch in front of ``hout_valid``, +0.057 ns in
release 2.0) and +0.086 ns in the other modes. Power on the workload is 42.04 mW against 42.03 mW,
and the full-load drop stays at 1.13% and 1.27% with the lane on 142.17 mW.

Along the way
-------------

- The first stage stopped with ODB-0370: spares carry ``dont_touch``. It is lifted while a spare's
  pins are reconnected and set again.
- The first routed layout held a loop of gates through the status choice. The pad's buffers had been
  moved to the patch's output after the patch's inputs were tapped, and the choice input was taken
  from a buffered copy behind those buffers. The loads now leave their nets first.
- In that layout the count's path missed setup by 0.054 ns in the flat timing across the lanes
  (thirteen x1 gates across four islands, 1.0 ns in the OAI21 that drives the count's enable to
  eight loads, and 0.21 ns of skew between the flops' clock leaves), and sign-off left +0.114 ns.
  Synthesizing the delta for a shorter period or writing the count's increment differently did not
  shorten its logic. The flops' cones now choose their spares first, and a spare buffer drives each
  new net of six loads or more: the path has +0.589 ns in the flat timing.
- Ten tie nets lost all their loads and had no wire, which the flat timing counted as unannotated
  drivers. Removing them left their tie cells with no signal pin, and sign-off's goals then counted
  10 cells removed. The nets stay, and the flat timing passes over a spare tie cell whose net has no
  load, as it passes over a free spare's open output.
- The bench patch's model needs ``scripts/gen_schedule.py``, which ``make eco-sources`` now copies.
