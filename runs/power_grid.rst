Full-load power grid on the routed snapshot
===========================================

We ran the full-load grid check on the routed snapshot of both levels, with
the same commands as ``make power-grid`` and the snapshot's databases in place
of the flow folder. The simulations took 3 s, the lane's grid check 53 s (four
reads of the dump) and the chip's 17 s.

.. code-block:: text

   BIST_WINDOW start 3302740
   BIST_WINDOW end 47935300
   full-load power 16.56 mW, core 16.56 mW (SRAMs 12.48 mW, Liberty 9.41 mW, lanes 0.00 mW), pads 0.00 mW
   drop VDD 0.140 % (limit 1.0 %), 1.85 mV at queue\[2\]\[15\]$_DFFE_PN0P_/VDD (387.4120, 44.8680)
   POWER GRID PASS cvl_lane
   full-load power 140.10 mW, core 135.21 mW (SRAMs 55.26 mW, Liberty 38.87 mW, lanes 66.25 mW), pads 4.88 mW
   drop VDD 1.130 % (limit 2.0 %), 14.91 mV at clkbuf_4_8__f__00598_/VDD (1609.9910, 1341.6220)
   drop VDD with the lane's own 1.270 % (limit 3.0 %)
   pad VSS u_pad_vss_e 44.53 mA of 110 mA (0.405)
   em VDD Metal5    0.2802 of 2.0 mA/um, 1.233 mA at (2405.16, 398.79)
   POWER GRID PASS turkana_cvl

SRAM power
----------

The first pass took the SRAMs' power from their Liberty and gave 9.41 mW for
each 512x64 in the memory test. Its clock pin is rated by conditions on the
read and write enables, and power analysis takes these as independent, so a
quarter of the cycles count as neither read nor write. In March C- every cycle
is one or the other. We now charge each SRAM its costliest access in every
cycle, as the grid was sized.

.. list-table::
   :header-rows: 1

   * - Figure
     - Liberty SRAM power
     - Costliest access
   * - Chip power
     - 111.43 mW
     - 140.10 mW
   * - Lane power
     - 13.49 mW
     - 16.56 mW
   * - VDD drop, top / chip
     - 0.966% / 1.106%
     - 1.130% / 1.270%
   * - VSS drop, top / chip
     - 0.741% / 0.876%
     - 0.845% / 0.979%
   * - Worst layer
     - 0.223 (Metal5)
     - 0.280 (Metal5)
   * - Worst pad
     - 0.326 (``u_pad_vss_e``)
     - 0.405 (``u_pad_vss_e``)

Bad inputs
----------

.. code-block:: text

   ir_drop_pct = 0.2 in the top limits file:
   FAIL: VDD drops 1.130 %, over the level's 0.2 %
   FAIL: VDD drops 1.270 % through top and lane, over 1.2 %
   FAIL: VSS drops 0.845 %, over the level's 0.2 %

   SOURCE_PADS="u_pad_vdd_w u_pad_vss_w":
   drop VDD 2.249 % (limit 2.0 %), 29.68 mV at clkbuf_leaf_11__00598_/VDD (1614.1970, 480.5120)
   pad VSS u_pad_vss_w 102.44 mA of 110 mA (0.931)
   FAIL: VDD drops 2.249 %, over the level's 2.0 %

   DCCURRENTDENSITY and pad limits at a tenth:
   FAIL: pad u_pad_vss_e carries 44.53 mA, over its 11 mA
   FAIL: VDD on Metal5 carries 2.80 times its DC limit at (2405.16, 398.79)
   FAIL: VDD on TopMetal2 carries 1.47 times its DC limit at (2402.00, 1118.64)

Each run exited 1.

Not checked
-----------

- ``make power-grid`` itself was only dry-run, since the flow folder holds no
  routed layout yet.
- The pad limits come from a cut through the kit's pad GDS made once, not by
  make.
- The resistance of the lane's TopMetal1 ports between the chip's vias and the
  lane's grid is counted at neither level.
- Glitch power is left out, and the netlist's ``status`` rise inside the
  window was seen in its activity, not tested.
