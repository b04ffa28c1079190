Strict antenna check on several cores
=====================================

The strict antenna check (``antenna.rst``) runs the kit's antenna deck with a diode counted only from
the layer where it joins the net. The deck evaluates the 13 metal and via ratios one after the
other, and each ratio needs a netlist extracted with the stack up to its layer. That extraction runs
on one core, whatever the deck's thread setting, and took 2.5 to 5 min per layer on the chip. In the
``make signoff`` of release 2.0 (commit 7eb7795) the chip's check ran for 62 min and was the last
check to end.

What changed
------------

``scripts/check_antenna.py`` now starts one KLayout process per layer, ``THREADS`` of them at a
time, each with one thread. A process reads the GDS, makes the deck's derived layers and its
connections up to its own layer, evaluates that ratio alone and writes the gates with their ratio
into an OASIS file that holds the input's whole cell tree. The first layer's process also runs
Ant.a and Ant.c on the contact stack, and the last one the diode flag and Ant.g to Ant.i on the whole
stack, as the deck does. A join deck then copies the 13 layers into one layout cell by cell and runs
the deck's own merge, sums and limits, with ``THREADS`` threads. The three reports are merged into
``antenna.lyrdb``, which is read as before. Every process is cut from the kit's deck at run time, and
each cut must match exactly once.

We did not tile the layout. A ratio is the metal area of a whole net over its gate area, and nets
cross any tile edge, so a tiled run would need the nets joined across tiles again. Splitting by
layer keeps each process exactly the deck's own computation for that layer.

The join stops, and the check fails, where a layer file has another cell tree than the first or
where a gate lacks the ratio of any layer after the merge. A layer process that fails or writes no
file fails the check too. ``make antenna-check`` passes ``THREADS`` (6 by default), and ``make
antenna-cases`` now does the same. ``scripts/compare_antenna_markers.py`` compares two marker
databases marker by marker (rule, cell, polygon and every ratio) and exits 1 where they differ.

Results
-------

Both GDS are release 2.0's (``build/flow/lane/final.gds``, top cell ``cvl_lane``, and
``build/flow/top/final.gds``, top cell ``turkana_cvl``). Their sha256 sums (``8cac8adb...`` and
``77ef987e...``) are those of the GDS that release 2.0's ``make signoff`` checked, so its reports are
the "before". Times are wall
times on the 15-core machine, on which other jobs ran during every run. During the chip's run at 8
threads the load average stood near 20, so that run is slower than its thread count suggests.

.. list-table::
   :header-rows: 1

   * - GDS
     - Script
     - Limits
     - THREADS
     - Markers
     - Time
   * - ``cvl_lane``
     - 35804e7 (one deck)
     - kit
     - 6
     - none, PASS
     - 1 min 26 s (release 2.0's ``make signoff``)
   * - ``cvl_lane``
     - 35804e7 (one deck)
     - kit
     - 4
     - none, PASS
     - 1 min 13 s
   * - ``cvl_lane``
     - 473a7b8 (per layer)
     - kit
     - 6
     - none, PASS
     - 1 min 13 s (layers 33 s, join 39 s)
   * - ``cvl_lane``
     - 473a7b8 (per layer)
     - kit
     - 2
     - none, PASS
     - 1 min 53 s (layers 74 s, join 39 s)
   * - ``turkana_cvl``
     - 35804e7 (one deck)
     - kit
     - 6
     - none, PASS
     - 62 min 25 s (release 2.0's ``make signoff``)
   * - ``turkana_cvl``
     - 473a7b8 (per layer)
     - kit
     - 6
     - none, PASS
     - 17 min 27 s (layers 13 min 5 s, join 4 min 22 s)
   * - ``cvl_lane``
     - 35804e7 (one deck)
     - 20 and 1
     - 6
     - 3,890
     - 1 min 35 s
   * - ``cvl_lane``
     - 473a7b8 (per layer)
     - 20 and 1
     - 6
     - 3,890, the same
     - 1 min 17 s
   * - ``cvl_lane``
     - 473a7b8 (per layer)
     - 20 and 1
     - 2
     - 3,890, the same
     - 2 min 4 s
   * - ``turkana_cvl``
     - 35804e7 (one deck)
     - 20 and 1
     - 1
     - 59,551
     - 65 min 40 s
   * - ``turkana_cvl``
     - 473a7b8 (per layer)
     - 20 and 1
     - 8
     - 59,551, the same
     - 16 min 43 s (layers 12 min 30 s, join 3 min 57 s)

At the kit's limits both GDS show no marker before and after, so those runs can only show that
nothing appeared. We therefore also ran both scripts with the Ant.b limit lowered from 200 to 20 and
the Ant.d limit from 20 to 1, which marks every gate whose cumulative ratio passes these values, each
marker with all 13 ratios. The lane then has 3,890 markers in 10 rules, in ``cvl_lane`` and in the
SRAM's own cells, and the chip has 59,551 in 11 rules (in ``turkana_cvl``, in
``cvl_lane`` and in two SRAM cells). The per-layer check gave the same markers as
the single deck, with the same cell, polygon and ratios to the last printed digit, on both GDS and
at both thread counts, and wrote the same ``report.txt``. At the kit's limits the lane's reports at 2
and 6 threads are the same file, and both are the same as release 2.0's.

Most of the chip's time is now in the layers from Via2 up (4.6 to 7.2 min each, 6 at a time) and
in the join (4 min 22 s), which runs after them on the deck's merge. The lane
gains nothing at 6 threads, because its layers take 10 s each and the join, like the single deck's
last part, takes half a minute. Each layer process of the chip peaked at 1.4 GB and the join at
2.2 GB, so 6 processes stay under 9 GB.

.. code-block:: text

   layers: 785 s in 6 processes at once
     m1_ratio      236 s, exit code 0
     v2_ratio      278 s, exit code 0
     tm2_ratio     434 s, exit code 0
   join: 262 s

   markers by rule:
     none

   gates over a limit: 0
     within the allowance: 0, beyond it: 0

   PASS

Drawn cases
-----------

``make antenna-cases`` at 473a7b8 (``THREADS`` 6):

.. code-block:: text

   ratio_120: passed, as it should
   ratio_210: passed, as it should
   diode_metal1: passed, as it should
   ratio_1000: failed, as it should
   diode_metal2: failed, as it should

Each case's marker database is the same as that of the script at 35804e7 (7 markers for
``ratio_210``, ``ratio_1000`` and ``diode_metal2``, none for the others). The target now takes 54 s
instead of 20 s, because each case starts 13 processes.

Bad inputs
----------

- A GDS that does not exist, and a top cell that the GDS does not hold, failed the check with
  ``the deck for m1_ratio ended with exit code 1`` for each of the 13 layers.
- The join deck of ``ratio_1000``, given the Via1 file with its shapes deleted, stopped with ``1
  gates lack the ratio of a layer after the join``, and given a Metal2 file with an extra cell, with
  ``2 cells, 1 in the first file``.
- ``compare_antenna_markers.py`` on the single deck's lane markers at an Ant.d limit of 2 against
  the per-layer check's at 1 printed ``DIFFER: 0 markers only before, 54 only after`` and exited 1.

Commands
--------

The GDS were read in place. The script of each commit was taken with ``git show
COMMIT:scripts/check_antenna.py``, and the low-limit copies were made from it with

.. code-block:: text

   sed 's/^edits = \[$/edits = [(r"drc_rules\\[.Ant_b.\\]\\.to_f", "20.0", 1), (r"drc_rules\\[.Ant_d.\\]\\.to_f", "1.0", 1),/'

.. code-block:: text

   THREADS=N python3 SCRIPT build/flow/lane/final.gds cvl_lane OUT
   THREADS=N python3 SCRIPT build/flow/top/final.gds turkana_cvl OUT
   python3 scripts/compare_antenna_markers.py BEFORE/antenna.lyrdb AFTER/antenna.lyrdb
   make antenna-cases

The chip's single-deck run at the lowered limits was made from a copy that took the two limits from
the environment. The deck that it wrote is the same file as the one that the ``sed`` copy writes.

Not done
--------

- The chip at the kit's limits was run once, at 6 threads, from the work tree just before 473a7b8,
  which differs from that commit in one comment of the script only. On the chip, markers at two
  thread counts were compared only at the lowered limits (one deck against 8 threads).
- The ECO's chip GDS was not checked here.
- ``make antenna-check`` itself was not run, because the build folder held no flow output. The
  script was run directly with the same arguments.
- The join keeps the deck's merge on a single process, and a small layout gains little.
