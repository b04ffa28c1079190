Memory test controller
----------------------

``cvl_mbist`` runs March C- on all nine macros at once over the registered memory test bus. Each collar
registers the bus beside its macro, so the controller only sequences operations and collects the fail
flags. It is reset by ``rst_n`` alone, so a datapath reset never disturbs a run.

Sequence
~~~~~~~~

A start is taken when ``start``, ``allow`` and an idle controller meet in one cycle. The bus then runs as
follows, counted from the cycle after the start.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Bus
   * - 0
     - ``bist_clear`` = 1, enable still low
   * - 1, 2
     - ``bist_en`` = 1, ``bist_men`` = 0
   * - 3 to 5,122
     - 5,120 accesses, one per cycle
   * - 5,123, 5,124
     - ``bist_en`` = 1, ``bist_men`` = 0
   * - 5,125 to 5,139
     - bus idle, waiting for the slowest collar
   * - 5,140
     - ``result`` loaded, ``done`` set, ``busy`` cleared

The accesses follow the elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0) over
addresses 0 to 511. A two-operation element reads and then writes each address in consecutive cycles.
``bist_din`` carries the written bit, ``bist_exp`` the expected bit of a read and ``bist_cmp`` marks reads.
The 256-word collar skips the upper half by itself.

The enable-only cycles give each collar the cycle with both memory enables low that the macro requires
around every ``A_BIST_EN`` edge. The collars guard this on their own side as well, through a chip reset
too: the register behind ``A_BIST_EN`` has no reset and falls at the first clock edge after the reset
has cleared both memory enables and the bus enable.

Collar latency
~~~~~~~~~~~~~~

A lane collar sees the bus two register stages after the controller, one at the lane pin and one in the
collar. The read is made one edge later, its data captured the edge after, the flag set on the next, and
the lane registers the flag at its output. The last fail flag is thus stable about seven cycles after the
last read leaves the controller. We wait 18 cycles (two enable-only and 16 idle) before loading
``result``, which leaves room for a further register stage on the way.

Figures
~~~~~~~

A run keeps ``busy`` high for 5,140 cycles against the specification's limit of 16,000. The controller
synthesizes to about 200 cells. The architecture's estimate of 1,200 included the collars of the five top
macros, which sit with their macros.
