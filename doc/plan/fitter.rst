Fitter
------

``cvl_fitter`` turns the 158 bins of the bottom cell into the two horizontal velocity components and the
pitch and roll bias. It reads the bins through the lane readout ports, converts each bin to a log-magnitude
and a phase, fits a plane to the same-ping phases, and fits a Gaussian to the inter-ping magnitudes by
weighted least squares with up to four iterations. The per-lag data and the solver values sit in a
256x32 scratch SRAM (``cvl_sram_256x32``) with its own BIST collar. The fitter also owns the readout
ports of the four lanes and shares them with the tracker and with host bin reads.

The arithmetic below is integer throughout. ``model/cvl_fit.py`` implements it and is the reference
for the RTL, bit for bit. Shifts to the right are arithmetic (floor), divisions are defined under
"Solver", and Q\ *m.n* means a two's complement number with *n* fraction bits.

Ports and results
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock and the datapath reset (``dp_rst_n`` at the top)
   * - ``bist_rst_n``, ``test_en``
     - in
     - collar reset (chip reset only) and the clock gate's test enable (``scan_en``)
   * - ``fit_start``, ``fit_cell[2:0]``
     - in
     - one-cycle start with the bottom cell
   * - ``fit_busy``, ``fit_done``
     - out
     - high from the cycle after the start until the results are out, then ``fit_done`` for one cycle
   * - ``rd_req``, ``rd_addr``, ``rd_valid``, ``rd_data``, ``lane_idle``
     - out, in
     - the four lane readout ports and the lanes' idle flags
   * - ``trk_rd_*``, ``host_rd_*``
     - in, out
     - bin reads of the tracker and of the host
   * - ``vx``, ``vy``, ``pitch``, ``roll``, ``fit_status[7:0]``
     - out
     - results of the last fit, held until the next ``fit_done``
   * - ``bist_*``
     - in, out
     - memory test bus and the scratch macro's fail flag

``lane_idle`` was added to the fitter's ports so that it can answer a host read busy by itself.

.. list-table::
   :header-rows: 1

   * - Result
     - Format
     - Meaning
   * - ``vx``, ``vy``
     - Q8.8
     - peak offset ``d0`` of the inter-ping correlation along x (rows) and y (columns), in element pitches
       per ping interval, limited to +-2047 (+-8 pitches)
   * - ``pitch``, ``roll``
     - Q3.12
     - slope of the same-ping phase along x and along y, in rad per element pitch
   * - ``fit_status``
     - bits
     - see the next table

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - VALID
     - the magnitude fit ended without NO_PEAK or SINGULAR
   * - 1
     - NO_PEAK
     - a fitted curvature ``a3`` was zero or positive; ``vx`` and ``vy`` are 0
   * - 2
     - SINGULAR
     - a pivot of the 4x4 elimination was zero or negative; ``vx`` and ``vy`` are 0
   * - 3
     - PHASE_BAD
     - the 2x2 phase system had a determinant of zero or less; ``pitch`` and ``roll`` are 0
   * - 4
     - CLIPPED
     - a peak offset was limited to +-2047 in some iteration
   * - 5
     - CONVERGED
     - the offset settled, in iteration 2, 3 or 4
   * - 7:6
     - ITER
     - iterations used minus one

The host turns ``vx`` and ``vy`` into a velocity as ``v = d0 * pitch / (2 T)``, with ``T`` the ping
interval.

Lags and scratch map
~~~~~~~~~~~~~~~~~~~~

Scratch words 0 to 104 hold the inter-ping lags in the order dx = -3..3, and within each dx,
dy = -7..7. Words 105 to 157 hold the same-ping lags in the order dx = -3..0, dy = -7..7, ending at
(0, 0) because dx = 0 only takes dy <= 0. A lag word is ``{L[15:0], P[15:0]}``. Words 160 to 173 hold
the solver values. Both kinds of lag have ``n(d) = (4 - |dx|)(8 - |dy|)`` element pairs, and each bin is
a sum over its pairs. The lane and slot of a lag come from ``lag_lane_slot`` of the generated schedule
package, and the bin address is ``slot * 8 + fit_cell``.

Bin conversion
~~~~~~~~~~~~~~

For a bin ``(I, Q)`` of two 32-bit parts:

#. ``a = |I|`` and ``b = |Q|``. If both are zero, the bin is empty and ``L = P = 0``.
#. ``k = msb(a | b) - 15``. Both parts are shifted right by ``k`` (left by ``-k`` when ``k < 0``), so
   the larger lies in [2^15, 2^16).
#. CORDIC vectoring, 14 steps, on ``x = 4a``, ``y = 4b``, ``z = 0``. Step ``i`` with ``y >= 0`` is
   ``x += y >> i``, ``y -= x >> i``, ``z += T[i]``, and with ``y < 0`` the opposite signs, both using
   the old ``x`` and ``y``. ``T[i] = round(atan(2^-i) * 2^16)``.
#. The phase is ``g = (z + 8) >> 4`` in Q3.12, put in its quadrant as ``g``, ``PI - g``, ``g - PI``
   or ``-g`` for (I >= 0, Q >= 0), (I < 0, Q >= 0), (I < 0, Q < 0) and (I >= 0, Q < 0), with
   ``PI = 12868``.
#. ``t = msb(x)``. The seven bits below the leading one index ``LOG[j] = round(log2(1 + (2j + 1) / 256)
   * 1024)``, and ``L = ((t + k) << 10) + LOG[j]`` in Q6.10.

``L`` is ``log2 |R|`` plus the constant ``log2(4 * 1.6468) = 2.72`` of the CORDIC gain, which only moves
the fitted ``a0``. A bin that is not empty has ``L >= 2048``, so ``L = 0`` marks an empty bin. The
level per pair is ``Lc = L - C[n]`` with ``C[n] = round(log2(n) * 1024)``, and the zero-lag level is
``Z = L(0, 0) - 5120`` taken from the same-ping zero lag.

Phase fit
~~~~~~~~~

Each same-ping lag gets the weight ``u = (4 n) >> s`` with ``s = max(0, (Z - Lc) >> 10)``, or 0 when
the bin is empty or ``s > 7``, so lags more than 2^8 below the zero lag drop out. The sums
``Sxx = sum u dx^2``, ``Sxy = sum u dx dy``, ``Syy = sum u dy^2``, ``Sxp = sum u P dx`` and
``Syp = sum u P dy`` give

- ``D = Sxx Syy - Sxy^2``, limited to 32 bits, with PHASE_BAD when ``D <= 0``;
- ``pitch = (Syy Sxp - Sxy Syp) / D`` and ``roll = (Sxx Syp - Sxy Sxp) / D``, limited to +-32767.

The fit assumes that the phase does not wrap over the array, that is ``3 |pitch| + 7 |roll| < pi``.
Larger slopes give wrong results without a flag.

Magnitude fit
~~~~~~~~~~~~~

The model is ``Lc(d) = a0 + a1 dx + a2 dy + a3 (dx^2 + dy^2)`` over the 105 inter-ping lags, and the
offset is ``d0 = (-a1 / (2 a3), -a2 / (2 a3))``. Each iteration forms weights, sums the normal
equations and solves them.

Weights are ``w = (n * E[e & 15]) >> (e >> 4)`` in Q6.9, with ``E[f] = round(512 * 2^(-f / 16))`` and an
exponent ``e`` in sixteenths, limited to 0..255. Empty bins get ``w = 0``.

- First iteration, from the measured level: ``e = (Z - Lc) >> 6``.
- Later iterations, from the previous fit: ``ex = (dx << 8) - d0x``, ``ey = (dy << 8) - d0y``,
  ``q = (ex^2 + ey^2) >> 8`` and ``e = (G q) >> 16``, where ``G = min((-a3q) >> 12, 2^17 - 1)`` is the
  curvature in Q.12.

With ``v = (w Lc + 4096) >> 13`` and the basis ``(1, dx, dy, r2)``, ``r2 = dx^2 + dy^2``, the pass sums
the ten products ``w b_i b_j`` (i <= j) and the four products ``v b_i``. All sums stay below 2^31,
because the pair counts of the inter-ping lags add up to 1,024 and ``|Lc| < 36``. The rounding of ``v``
matters. Truncating it doubled the offset error.

Solver
~~~~~~

A division ``x / y`` truncates toward zero and is limited to +-(2^31 - 1). A zero divisor gives the limit
with the sign of ``x``. Products are formed at full width (66 bits) before the division.

Elimination runs over the upper triangle of the symmetric 4x4 matrix ``M`` and the right-hand side
``c``, pivots ``k = 0, 1, 2`` in order. A pivot ``M[k][k] <= 0`` is SINGULAR. For each ``i > k``:

- ``M[i][j] = (M[i][j] M[k][k] - M[k][i] M[k][j]) / M[k][k]`` for ``j >= i``;
- ``c[i] = (c[i] M[k][k] - M[k][i] c[k]) / M[k][k]``.

With ``M[3][3] > 0``, back substitution gives the coefficients in Q.24 (the sums of ``v`` carry a factor
of 2^-3):

- ``a3q = (c3 << 27) / M[3][3]``, with NO_PEAK when ``a3q >= 0``;
- ``a2q = ((c2 << 27) - M[2][3] a3q) / M[2][2]``;
- ``a1q = ((c1 << 27) - M[1][2] a2q - M[1][3] a3q) / M[1][1]``;
- ``d0x = -(a1q << 7) / a3q`` and ``d0y = -(a2q << 7) / a3q`` in Q8.8, limited to +-2047 (CLIPPED).

Iteration ``i`` (1 to 4) stops the fit when ``i >= 2`` and both components of ``d0`` moved by 4 or less
(1/64 pitch), which sets CONVERGED. A SINGULAR or NO_PEAK result in any iteration ends the fit with
``vx = vy = 0``.

Accuracy
~~~~~~~~

``model/cvl_fit.py`` also holds the same method in floating point and a generator of Gaussian
correlations scaled by the pair counts. ``tests/unit/fitter/check_accuracy.py`` runs 300 random cases
(peak offsets within +-1.5 x +-3 pitches, widths 0.8 to 3 pitches, peaks of 2^12 to 2^29, slopes that do
not wrap) and holds the fixed-point fit to these bounds:

.. list-table::
   :header-rows: 1

   * - Case
     - Offset error (pitches)
     - Slope error (rad per pitch)
     - Measured
   * - no noise, against the true values
     - 0.0065
     - 0.0003
     - 0.0054, 0.00027
   * - noise 0.1% of the peak, against the floating-point fit
     - 0.0075
     - not bounded
     - 0.0073

The offset error comes mostly from the truncating divisions (1 LSB is 0.004 pitch). Under noise the
slopes of the two models differ by up to 0.03 rad per pitch, because a lag can fall on the other side
of a power-of-two step of ``u`` in one of them. With the weights of the fixed-point model, the
floating-point slopes agree within 0.0003.

Datapath
~~~~~~~~

The engine runs on a clock gated by ``cvl_icg``, enabled from ``fit_start`` until the engine is idle.
The arbiter, the ``fit_done`` flag, the macro and its collar run on ``clk``. The engine holds:

- a conversion unit, one cycle for the absolute values and the leading one, one for the normalizing
  shift, 14 CORDIC cycles and two for the log and the phase;
- one 18 x 18 signed multiplier with registered operands and product, so that a product can be used
  three cycles after it is issued;
- a ring of fourteen 32-bit pass sums with its own clock gate, which turns once for each product and
  once for each word written to scratch (the phase pass turns the first five only);
- a 66-bit solver accumulator, which adds the product shifted by 0, 16 or 32 bits and also serves as
  the dividend and quotient register of the division, two quotient bits a cycle;
- a microcode ROM for the solver (MUL, MULC, DIV, MOV, CHKPOS, CHKNEG, OUT, END), in which MOV is a
  division by one.

The conversion unit takes its bin straight from the arbiter's answer register. The next bin is
requested as soon as the unit has taken the last one, so the read latency is hidden behind the 17
cycles of a conversion, and each result is written to scratch when it is ready.

A pass reads one lag word per period. The magnitude pass takes 19 cycles per lag, of which four form
the weight of the next lag and fifteen accumulate the current one, so no slot waits for a product. The
phase pass takes 5 cycles per lag. At the end of a pass the sums are written to scratch, and the solver
reads its operands from there (four cycles for one operand, five for two) and writes its results back.
A division takes 19 cycles including the write.

Read data from the macro goes straight into a capture register. A read issued in cycle ``t`` is in that
register at the end of ``t + 2``.

Lane readout
~~~~~~~~~~~~

One readout request is outstanding at a time over all four lanes. The fitter has priority over the
tracker, and the tracker over the host. A request waits until its lane reports ``lane_idle``, and the
registered ``rd_req`` follows one cycle after the grant. The answer is returned with one cycle of
``*_rd_valid`` and the 64-bit bin on ``trk_rd_data`` or ``host_rd_data``.

A tracker read that arrives during a fit waits for the end of the fit, because the fitter converts its
bins from the shared answer register. A host read that arrives while the fit runs or any lane is not
idle, or that finds this when its turn comes, is answered in the next cycle with ``host_rd_valid``,
``host_rd_busy`` and data 0.

Cycle budget
~~~~~~~~~~~~

Measured in the unit bench, with lane answers 2 to 9 cycles after the request:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - readout and conversion of 158 bins
     - 2,690
   * - phase pass, sums to scratch and 2x2 solve
     - 422
   * - one magnitude iteration (pass 2,036, sums to scratch 14, solve 849)
     - 2,900
   * - worst fit, four iterations, ``fit_start`` to ``fit_done``
     - 14,881

With the 410-cycle lane drain and the tracker's 200 cycles, a fit result is ready about 15,500 cycles
after the last sample, within the specification's 20,000. It is 3,900 cycles more than the plan's share
for the fitter. The solver spends about half of its time reading operands from scratch.

Size
~~~~

We count the fitter in a synthesis of the whole chip as the flow runs it, against the slow library
(1.08 V, 125 C) with the flow constraints and every register kept under its RTL name, but with the
fitter modules (``cvl_fitter``, ``cvl_fit_engine``, ``cvl_fit_convert``, ``cvl_fit_arbiter``, the
collar, the clock gates and the macro wrapper) and the other units of the top kept apart. The engine
holds most of the datapath in one module, so its cells are split further. ``make fitter-breakdown``
runs this synthesis, the same one with the fitter kept whole and the flat one, and writes the tables
below.

Each register goes to a sub-block by its RTL name. A gate goes to the sub-block whose registers it
feeds, or, where it feeds several, to the one sub-block whose registers feed it. Where the input logic of
one register holds two sub-blocks, its gates are split by what they read:

- gates of the accumulator's input that read the divisor, and the negation of the quotient, count as
  the divider;
- gates of the operand select that read only the lag position count as the lag monomials;
- the normalizing shift into the CORDIC registers counts as normalization, and the exponent sum of the
  logarithm as the logarithm.

Gates that still feed several sub-blocks and read several count as shared. The area includes the
scratch macro (49,489 um2).

.. include:: fitter_cells.rst

With its modules kept the fitter has 12,338 cells and 225,721 um2, of which 176,233 um2 are standard
cells. Its 1,576 registers take about 77,000 um2 of that (44%), and the kit has no register with an
enable, so each enabled bit also costs a multiplexer. The largest parts are the 18 x 18 multiplier with
its operand select (2,099 cells), the sequencer and microcode (1,335), the sum ring (1,100, of which 448
are registers), the readout arbiter (975), the solver accumulator (961), the magnitude weights (952) and
the CORDIC x and y (737). The divider is 718 cells. The conversion unit as a whole, from the absolute
values to the phase, takes 1,639 cells, and 1,787 with the shifter that it shares (see below).

Of the 402 shared gates, 359 are three operators that serve two sub-blocks each:

- 136 form one adder that synthesis uses both for the head of the sum ring and for the weight path;
- 148 form one shifter that synthesis uses both for the normalizing shift of Q and for the index of the
  logarithm, which are needed in different cycles of a conversion;
- 75 compute how far a lag lies below the zero lag, which the RTL uses for both the magnitude exponent
  and the phase weight.

The rest is decode shared by control and the datapath.

The first synthesis counted 12,359 cells for the fitter, kept whole in a chip synthesis with each unit
kept apart. The 12,338 cells of the breakdown are 21 fewer (0.2%), from two effects that nearly cancel. The
fitter's RTL has not changed since, but the rest of the chip and the constraints have, and the same
synthesis with the fitter kept whole now gives 12,213 cells, 146 fewer than then. Keeping the fitter
modules apart adds 125 cells (1.0%) to that, because logic is no longer merged across their borders, for
example the conversion results with the scratch port. The flat synthesis, whose netlist is the flow's
own (31,074 cells), puts 12,296 cells in the fitter by the same attribution, 42 (0.3%) fewer than with
the modules kept. Its sub-blocks agree with the kept ones within 5%, except the arbiter (65 fewer, where
the host answer is gated on its way to the register unit and can merge with that unit's logic) and the
split between CORDIC x and y, whose sum agrees within 2%.

The estimate of the layout meets 8.68 ns, and the same RTL still meets 7.8 ns, so about 0.9 ns are left
on the worst path (the solver accumulator and the multiplier).

Sharing of arithmetic
~~~~~~~~~~~~~~~~~~~~~

Most of the arithmetic of an iteration is already shared:

- The 18 x 18 multiplier forms every product of the fit: the five weight products and fourteen sum
  products of each magnitude lag, the five products of each phase lag and the solver products, which
  take four partial products of 16 x 16 bits (MUL) or two (MULC). Its operand select, 702 cells, is the
  price of that sharing.
- One 32-bit adder serves all fourteen pass sums, which turn past it in the ring.
- Every division of the fit, the clamps (MOV) included, runs on the one divider, and the solver
  accumulator is its dividend and quotient register.
- The solver's values live in the scratch SRAM, so the solver has two operand registers and no register
  file.

Not shared are the conversion unit, which works only during readout, the divider's two
compare-and-subtract stages and the sign changes of a division, the lag monomials, the phase weight
products, the adders and the shifter of the weight path, and the storage of the ring.

The fit uses 15,446 of its 20,000 cycles at the chip, so 4,554 are left. The table gives, for each unshared
unit, the cycles that sharing it adds to the worst fit (four iterations) and the cells that it saves.
Cell savings start from the breakdown above and subtract the multiplexers and registers that the
sharing needs. A fit has 87 divisions (three in the phase solve and 21 in each magnitude solve), 158 bin
conversions, 54 phase periods and 107 magnitude periods per iteration.

.. list-table::
   :header-rows: 1

   * - Unit (cells now)
     - Sharing
     - Cycles added
     - Cells saved
   * - divider (718)
     - one quotient bit a cycle on the accumulator adder, 16 more cycles a division
     - 1,392
     - about 500
   * - sign changes of a division (dividend 66 bits, divisor and quotient 32 bits)
     - on the accumulator adder, 3 more cycles a division
     - 261
     - about 250
   * - phase weight products u dx and u dy (within 334)
     - on the multiplier, 2 more slots a phase period
     - 108
     - about 150
   * - normalization (275)
     - one absolute value and one shift for I, then Q, 1 more cycle a bin
     - 158
     - about 100
   * - leading one of the logarithm (within 253)
     - on the detector of the normalization, which is idle by then
     - 0
     - about 30
   * - CORDIC x and y (737)
     - one adder and one shifter in turn, 14 more cycles a bin
     - 2,212
     - about 200
   * - lag monomials (132)
     - on the multiplier, 6 more slots a magnitude period
     - 2,568
     - at most 118
   * - adders of the weight path (within 952)
     - on the ring adder, 1 more slot a magnitude period for each
     - 428 each
     - about 40 each
   * - sum ring (1,100)
     - sums in scratch, read and written for each product, at least 29 cycles a magnitude period and 11 a
       phase period
     - about 4,530
     - about 900

The bases of the cell figures are these. A planned area is the one that synthesis lists for the
operator before mapping (``build/breakdown/modules/estimate.txt``).

- The divider's two stages and its range compare go, and a 66-bit select on the adder's second input is
  added.
- The 66-bit negation alone is planned at 1,408 um2, about 150 cells, and each 32-bit one at 668 um2,
  about 70.
- The two products of the phase weight are planned at 1,859 um2 together, about 200 cells before
  mapping, which usually ends smaller. Their 22 registers stay as the destinations of the products.
- A 20-bit leading-one detector goes, and a 20-bit select in front of the other one is added.
- CORDIC x and y each hold an add-subtract and a 21-bit shifter, planned at 1,086 um2 each. Sharing
  them saves one of each and adds a 21-bit holding register with its selects.
- The offsets of the weight path are planned at 363 um2 each, about 40 cells.
- The 14 registers of the monomials stay, and each needs a slot because the magnitude pass has no idle slot.
- The ring keeps its adder for the read-modify-write, and its 448 registers and their selects go. The
  cycles are 10 more in each of 428 magnitude periods and 6 more in each of 54 phase periods, less the
  70 cycles that writing the sums to scratch takes now.

The first five rows together add about 1,920 cycles, which brings the fit to about 17,400 cycles, and
save about 1,000 cells, so the fitter would keep about 11,300. The divider on the accumulator adder
puts a select into the worst path, which has about 0.9 ns left. Sharing the CORDIC adder as well would
leave under 500 cycles of the budget for 200 cells. The monomials and the weight path cost more cycles
than they are worth, and the ring in scratch would take all but about 20 of the cycles left.

Sharing alone therefore cannot bring the fitter near the plan's 5,000 cells. Its registers alone are
1,576 cells, and the enable multiplexers in front of them are the next target. An earlier synthesis with
clock gates inferred from the enables saved about 1,100 cells.

Corner cases
~~~~~~~~~~~~

- All bins empty gives SINGULAR and PHASE_BAD after one iteration, with all outputs 0.
- A flat or rising magnitude gives NO_PEAK.
- Full-scale bins (I or Q at -2^31) convert without overflow.
- A datapath reset ends a fit at once. The outputs return to 0 and no ``fit_done`` is given, and the
  tracker, which shares the reset, starts over. A host read that is pending in the arbiter is lost,
  so the register unit must not wait for its answer across that reset.
- The scratch macro keeps ``A_MEN`` low while the engine is idle, which a BIST start requires.

Verification
~~~~~~~~~~~~

``tests/unit/fitter/gen_vectors.py`` writes ``tests/cases/fitter_bins.hex`` and
``tests/cases/fitter_expect.hex`` from the model: nine special cases (empty, flat, full scale, random,
tiny random, a peak off the grid, wrapping phase, the largest peak, every third bin empty) and 48
Gaussian cases with noise of 0 to 0.3% of the peak. The unit testbench (``tests/unit/fitter/run.sh``,
Verilator with the kit's SRAM and cell models) places the bins in four lane stand-ins at a random cell,
fills the other addresses with random data, answers each read after 2 to 9 cycles and, in every other
case, drops ``lane_idle`` at random. It prints ``FIGURE fit_unit_cycles``, the worst fit without lane
stalls. It checks

- all five results of every case against the model, bit for bit;
- that no read reaches a lane that was not idle, and that each lane has one read outstanding;
- tracker and host reads while idle, a host read refused while a lane works, and a host read during
  each fit answered busy in the next cycle;
- ``fit_busy`` until ``fit_done``, and ``fit_done`` for one cycle.

All 57 cases pass. With one expected value changed, the bench reports that case and fails. The
collar and the BIST path of the macro are not exercised by this bench.
