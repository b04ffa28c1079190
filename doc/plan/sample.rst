Sample assembly and ping buffers
--------------------------------

``cvl_sample`` turns the two ports' frames into sample instants. Each port fills its own half of
an assembly register (A holds elements 0 to 15, B elements 16 to 31), and an instant is taken when
both halves hold one frame each. For a window instant the unit then loads X, reads the previous
ping's words of the same instant t from the four ping buffers into Y, writes X in their place and
starts the operand network.

Word reduction
~~~~~~~~~~~~~~

Every word is reduced as it is popped from its FIFO, with the ``shift`` s registered in the cycle
before (values above 4 are taken as 4). For s > 0 the 12-bit word w becomes (w + 2^(s-1)) >>> s, and the
result is saturated to [-128, 127]. The byte enters a 32-byte shift register on a gated clock, so
after a frame byte 2k holds I and byte 2k+1 holds Q of channel k. X element k is
{I[7:0], Q[7:0]}.

Pairing
~~~~~~~

Each half steps through four states:

.. list-table::
   :header-rows: 1

   * - State
     - Words
     - Leaves on
   * - seek
     - dropped until a frame flag
     - frame flag, to fill
   * - fill
     - shifted in
     - 32nd word, to full
   * - full
     - left in the FIFO
     - instant taken, to expect
   * - expect
     - held for 4 cycles after ``inst_stb``, then the next word must carry the frame flag
     - frame flag, to fill

The frames of one instant must start within 8 words (192 cycles) of each other. A timer runs
while one half has started its frame and the other has not, and again while one half is full and
the other is not. Both checks are needed. In steady operation the leading port's next frame waits
in its FIFO while its half is full, so only the frame ends show the real skew. After a slip the
FIFOs drain and the starts show it. The limit is 204 cycles (8.5 words), which a skew of 8 words
passes with the few cycles of synchronizer jitter and a skew of 9 words does not. The leading
FIFO then holds at most 9 words.

``inst_stb`` is a one-cycle pulse in the cycle after both halves are full. The tracker's
``next_*`` inputs are sampled in the cycle before it. The next frames are held for four cycles
after the take, and ``shift`` passes one register, so the tracker must present the next instant's
``shift`` within two cycles of ``inst_stb``.

Slips
~~~~~

``slip`` is a one-cycle pulse. Both halves return to seek and the partial instant is dropped.
A slip is raised on any of these:

- the pairing timer reaches 204 cycles.
- a frame flag arrives inside a frame. The word stays in the FIFO and can start the next frame.
- a word without the flag arrives where a frame must start (a frame longer than 32 words).
- ``near_full`` of either port rises.

While either port is closed, both halves stay in seek, every word of the open port is popped and
dropped, and no slip is raised. A pairing failure while the ports find their first frames after
opening gives a slip like any other, and the tracker has broken the chain on the closure anyway.

Ping buffer access
~~~~~~~~~~~~~~~~~~

Ping buffer b is a ``cvl_sram_512x64`` holding elements 8b to 8b+7. Word 2t + w holds elements
8b+4w to 8b+4w+3, so X and Y occupy bits [128b + 64w +: 64] of their buses. All four buffers are
accessed together from one set of control registers.

.. list-table::
   :header-rows: 1

   * - Cycle after the take
     - Buffer access
     - Registers
   * - 0
     - none
     - X loaded, ``inst_stb``, t and flags held
   * - 1
     - read 2t
     -
   * - 2
     - read 2t+1
     - Y low words captured
   * - 3
     - write 2t from X
     - Y high words captured
   * - 4
     - write 2t+1 from X
     -
   * - 5
     - none
     - ``inst_go`` with ``inst_t`` and ``inst_first_pair``

``inst_go`` follows only if ``next_accum`` was 1, so a fill-only ping writes the buffers without
starting the lanes. It comes 6 cycles after the last word of the instant was popped. X is loaded
only at window instants and the next take is at least 760 cycles later, so X and Y hold for more
than the 500 cycles that the operand network needs. The two Y groups capture ``A_DOUT`` on
gated clocks with no logic in front, because the read takes up to 6.6 ns of the 8.68 ns period.

Memory test
~~~~~~~~~~~

Each buffer has a ``cvl_bist_collar`` beside it on the memory test bus, reset by ``bist_rst_n``
only, and its fail flag goes to ``bist_fail[b]``. No access is started while ``bist_en`` is 1 or
in the three cycles after it falls, because a collar holds ``A_BIST_EN`` one cycle longer than the
bus. The sequencer starts no ping during BIST, so no functional access is lost.

Clock gating and size
~~~~~~~~~~~~~~~~~~~~~

Five ``cvl_icg`` gate the two halves, X and the two Y groups, with ``test_en`` on ``scan_en``.
Their registers load at most once per word or instant and need no enable muxes. Synthesis of the
unit gave 3,121 cells, 1,878 of them registers, against the estimate of 4,500. Its estimate of
the layout meets 8.68 ns with 0.83 ns to spare when 40% of the period is given to each port.
