Drawknife-KF specification
==========================

Drawknife-KF is the Kalman-filter region-of-interest extrapolator of the
vertex-detector data concentrator. It takes seeds from the outer tracker,
refines each through the four pixel layers from the outermost (layer 3) to the
innermost (layer 0), and at every layer asks the pixel front ends for a readout
window whose size follows the projected covariance. It is one flat hard block
(``drawknife_kf``) on IHP SG13G2, closed at 117.5 MHz with nine SRAM macros.

What is seen at the ports and registers is given in *Drawknife-KF interface*.
This note gives the arithmetic, the units, the rules the units follow, the
floorplan and clocking, and the derivation of the main sizes and margins.

Data flow
---------

Hits arrive on the west edge, one per cycle, and are written into the hit
buffer, a ping-pong pair of 512x32 SRAMs per layer. Seeds arrive on the north
edge. Once a seed's bunch is closed, the seed stage loads it into one of eight
track contexts of the update engine. The engine serves the contexts in strict
rotation, one per cycle, and steps each through the four layers. At each layer
it predicts the state and covariance, forms the innovation covariance, inverts
it with the inversion unit, sends the window to the ROI generator (which emits
the ROI word on the east edge and starts a search), computes the gain and the
updated covariance, and on a found hit adds the gain times the residual to the
state. Constants and the geometry RAM are loaded over the register port on the
south edge, in its own clock domain.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - seed stage
     - ``kf_seed_stage``
     - skid buffer, field unpack, eta bin, initial state, waits for its bunch
   * - hit buffer
     - ``kf_hit_buffer``
     - hit input, bin and slot, occupancy counters, bank and bunch control
   * - hit selector
     - ``kf_hit_selector``
     - two search lanes, window test, chi-square, keeps the least
   * - update engine
     - ``kf_update_engine``
     - eight contexts, sequencer, operand network, ``MAC_COLUMNS`` columns
   * - sequence table
     - ``kf_sequence_rom``
     - generated operation table, one per column count
   * - inversion unit
     - ``kf_inversion``
     - 2x2 determinant, normalization, table seed, one Newton step
   * - ROI generator
     - ``kf_roi_gen``
     - half-widths, pixel conversion, clamping, output FIFO, search requests
   * - register port
     - ``kf_reg_port``
     - handshake crossing, constants, counters, geometry RAM arbitration
   * - wrappers
     - ``kf_sram_512x32``, ``kf_sram_256x32``, ``kf_clock_gate``,
       ``kf_sync``, ``kf_reset_sync``
     - kit cells, one module each

Units and number formats
------------------------

Every state and covariance word is 16-bit two's complement. Lengths share one
unit, so z and radius can be mixed without scaling.

.. list-table:: Units
   :header-rows: 1

   * - Quantity
     - Unit (one LSB)
     - Notes
   * - azimuth (phi)
     - 2 pi / 65536 rad
     - arithmetic on phi wraps modulo 2^16
   * - z, radius
     - 16 um
     - radius is positive, below 32768
   * - curvature (kappa)
     - 2^-16 phi LSB per radius LSB
     - phi moves by (kappa x dr) >> 16
   * - cot theta (t)
     - 2^-12
     - z moves by (t x dr) >> 12

Covariance entry ``P_ij`` is stored as ``P_ij x 2^(f_i + f_j)`` with ``P_ij``
in the state LSB units above and the fraction bits below. The fraction bits of
phi and z are fixed, because the ROI generator takes square roots of ``S00`` and
``S11`` in those formats. Those of kappa and t belong to the operation table.

.. list-table:: Covariance fraction bits
   :header-rows: 1

   * - State word
     - f
   * - phi
     - 2
   * - z
     - 1
   * - kappa
     - -4
   * - t
     - 0

The gains ``K`` and the inverse words ``W`` have formats that are fixed by the
operation table only, and the table names them.

Word format of the ports
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Hit word (40 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 39:38
     - layer
   * - 37:32
     - bunch tag
   * - 31:16
     - azimuth
   * - 15:0
     - z (signed)

.. list-table:: Seed word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:58
     - bunch tag
   * - 57:45
     - z0 (signed, z units)
   * - 44:31
     - cot theta (signed, 2^-10)
   * - 30:15
     - azimuth
   * - 14:0
     - curvature (signed, kappa units)

.. list-table:: ROI word (48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - layer
   * - 45:40
     - bunch tag
   * - 39:30
     - first pixel row
   * - 29:20
     - last pixel row
   * - 19:10
     - first pixel column
   * - 9:0
     - last pixel column

Rows run along azimuth, columns along z. A first row above the last row means
the window wraps through azimuth zero, and the readout takes rows from the first
to 1023 and from 0 to the last.

Seed stage
----------

The seed stage registers ``seed_data`` at the port, holds up to two seeds in a
skid buffer, and presents the oldest (the head seed) to the bunch logic of the
hit buffer. The initial state is:

* ``X_P`` = azimuth.
* ``X_Z`` = z0, sign-extended.
* ``X_K`` = curvature, sign-extended.
* ``X_T`` = cot theta, sign-extended and shifted left by 2.
* eta bin = cot theta bits 13:9 with bit 13 inverted (32 bins, uniform in cot
  theta).
* The current covariance set takes the ten ``INIT_COV`` registers, the radius
  word ``R_CUR`` is 0, and the layer is 3.

The head seed leaves the stage when the bunch logic accepts or drops it, and a
free context exists for an accepted seed. ``seed_ready`` is registered, and is
low while ``enable`` is 0, while the core is in reset, and while the skid buffer
is full.

Hit buffer and bunches
----------------------

Hit storage
~~~~~~~~~~~

The hit buffer has two banks. Each bank is four 512x32 SRAMs, one per layer,
and 256 occupancy counters (four layers of 64 azimuth bins, 0 to 8 hits).
Bank 0 is the north strip of macros, bank 1 the south strip. A hit goes to bin
``azimuth[15:10]`` of its layer, in slot ``occupancy``. SRAM address is
``{bin, slot}``. The stored word is the 32-bit payload. A hit whose bin already
holds eight is dropped and counted (``hits_bin_full``). Every payload value is
a legal hit.

Bank states
~~~~~~~~~~~

Each bank is free, filling or closed, and records the tag of its bunch. Tags are
compared modulo 64. Tag ``a`` is later than ``b`` when ``(a - b) mod 64`` is
1 to 31, and older when it is 32 to 63. The hit buffer keeps ``last_closed``,
the newest bunch known to be complete, with a valid bit. After reset or a flush
it is not valid and both banks are free.

Hit rules, for a hit with tag ``t`` at the port register:

1. A filling bank with tag ``t`` takes the hit.
2. If ``last_closed`` is valid and ``t`` is not later than it, the hit is
   dropped and counted (``hits_late``).
3. Otherwise ``t`` starts a new bunch. A filling bank closes, and
   ``last_closed`` becomes ``t - 1`` whether or not a bank was filling. A free
   bank becomes filling with tag ``t``, its 256 occupancy counters are cleared,
   and it takes the hit. With no free bank, the hit waits in the port register
   and ``hit_ready`` stays low until a bank is released.

A bunch also closes by time. The idle counter restarts at every hit taken at
the port, late hits and hits dropped from a full bin included, and it also runs
while ``enable`` is 0. It is held at 0 while a hit waits in the port register,
so a bunch whose first hit waits for a bank is never declared empty. A hit of
the filling bunch taken up to ``IDLE_TIMEOUT`` + 1 cycles after the previous
hit is stored. If no hit is taken by then, the filling bank closes
``IDLE_TIMEOUT`` + 2 cycles after the last hit and ``last_closed`` takes its
tag, so a hit of that bunch taken from then on is late. Cycles are counted
between the ``clk`` edges that take the hits.

The same counter also closes an empty bunch, as described under seed rules.
With no hit taken meanwhile, a waiting head seed whose bunch has no bank can be
accepted with no bank ``IDLE_TIMEOUT`` + 2 cycles after it reaches the head,
which is ``IDLE_TIMEOUT`` + 2 cycles later than a seed of a closed bunch. These
counts hold for every value of ``IDLE_TIMEOUT``, 0 included.

Seed rules
~~~~~~~~~~

For the head seed with tag ``s``, in this order:

1. If a seed has been accepted since the last reset or flush and ``s`` is
   older than the last accepted seed's tag, the seed is out of order. It is
   dropped and counted (``seeds_dropped``). A dropped seed does not move the
   last tag.
2. If a closed bank has tag ``s``, the seed is accepted and bound to that bank.
3. If ``last_closed`` is valid and ``s`` is not later than it, the bunch closed
   with no hits. The seed is accepted with no bank and runs without hits.
4. Otherwise the seed waits. A filling bank with tag ``s`` is closed by its
   timeout or by a later hit. If no bank has tag ``s``, the idle counter restarts
   when the seed reaches the head. If the counter reaches ``IDLE_TIMEOUT``
   with no hit taken, ``last_closed`` becomes ``s`` (the bunch is empty), and a
   filling bank, if any, closes first.

A seed for a later bunch waits at the head and holds no bank. It may lie up to
31 bunches ahead of ``last_closed``, whatever the bunches between carried.
While it waits, it releases the closed banks of earlier bunches, so their hits
make way for the hits of the bunches between, which fill and close in turn
until its own bunch closes. A seed 32 or more bunches ahead lies outside the
tag window and reads as older, so rules 1 and 3 decide it.

Bank release
~~~~~~~~~~~~

A closed bank with tag ``b`` becomes free when all of these hold:

* no context is bound to it,
* no seed in the seed stage (skid buffer or head) has tag ``b``,
* the head seed is valid and its tag is later than ``b``.

Because release needs a seed of a later bunch, hits run at most two bunches
ahead of seeds, and tags stay unambiguous while traffic flows. A seed of a later bunch at the head also
releases the bank of a bunch whose seeds have not all arrived. Seeds of that
bunch that come after it are out of order and are dropped (rule 1). Between fills,
when the links pause for longer than 31 bunch periods, tags can wrap. Software
then writes ``flush`` in ``CONTROL`` before either link restarts. A flush frees
both banks, clears ``last_closed`` and the last seed tag, and takes effect only
while no context is busy and the seed stage is empty. It waits until then. A
hit that waits for a bank when the flush acts, or reaches the hit rules in that
cycle, starts its bunch in a freed bank.

Writer and readers never meet on one SRAM. The writer writes only the filling
bank, and the selector reads only closed banks.

Update engine
-------------

Contexts
~~~~~~~~

Each of the eight contexts holds the words below, a program counter, its layer,
bunch tag, bank (or no bank), eta bin, the covariance select bit, the inversion
exponent ``E`` (5 bits), and the flags ``busy``, ``det_fail``, ``found`` and
``result_valid``.

.. list-table:: Context words (16 bits each)
   :header-rows: 1

   * - Index
     - Names
     - Contents
   * - 0 to 3
     - ``X_P``, ``X_Z``, ``X_K``, ``X_T``
     - state
   * - 4 to 13
     - ``C_PP``, ``C_PZ``, ``C_PK``, ``C_PT``, ``C_ZZ``, ``C_ZK``, ``C_ZT``,
       ``C_KK``, ``C_KT``, ``C_TT``
     - current (selected) covariance set
   * - 14 to 23
     - ``N_PP`` to ``N_TT``, same order
     - the other covariance set
   * - 24 to 31
     - ``K_PP``, ``K_PZ``, ``K_ZP``, ``K_ZZ``, ``K_KP``, ``K_KZ``, ``K_TP``,
       ``K_TZ``
     - gain ``K_xm``: from residual ``m`` (P or Z) into state ``x``
   * - 32 to 34
     - ``W00``, ``W01``, ``W11``
     - inverse of S, mantissas sharing ``E``
   * - 35
     - ``INVY``
     - reciprocal mantissa from the inversion unit
   * - 36, 37
     - ``R_P``, ``R_Z``
     - residuals of the selected hit
   * - 38, 39
     - ``S00``, ``S11``
     - innovation variances
   * - 40, 41
     - ``DR``, ``R_CUR``
     - radius step and current radius
   * - 42 to 46
     - ``G_RAD``, ``G_QK``, ``G_QT``, ``G_ROW``, ``G_COL``
     - geometry words of the current layer and eta bin

``S01`` is ``C_PZ`` and is not stored apart. The physical covariance sets are A
and B. With select 0, ``C_*`` are set A and ``N_*`` set B. Flipping the select
makes the updated set current.

Operations
~~~~~~~~~~

Every column executes one operation per cycle:

``result = c + sign x round((a x b) >> s)``

* ``a``, ``b`` and ``c`` are 16-bit signed words, read when the operation is
  issued. ``p = a x b`` is exact (32 bits).
* The shift is ``s = shift`` or, for operations marked *exponent*,
  ``s = shift - E``, which can be negative (down to -15).
* ``round(p >> s)`` is ``p`` for ``s = 0``, ``(p + 2^(s-1)) >>> s``
  (arithmetic shift) for ``s`` above 0, and exactly ``p x 2^-s`` for ``s``
  below 0, all computed without overflow. For ``s`` of 32 or more it is 0.
* ``sign`` is +1 or -1 (marked *negate*).
* The sum is saturated to 16 bits. A saturation is counted once per operation.
  Operations marked *wrap* (phi) keep the low 16 bits and never saturate.
* Operations marked *floor* (updated variances) then replace a result below 1
  with 1, and count the event (``variance_floor``).

Operand sources are limited so that each column input has a small multiplexer.
``ONE`` is the constant 1, ``ZERO`` the constant 0, and ``MEAS_P`` and
``MEAS_Z`` are the ``MEAS_VAR`` register fields of the context's layer.

.. list-table:: Operand sources
   :header-rows: 1

   * - Input
     - Select code: source
   * - a (5 bits)
     - 0 to 3: ``X_P`` to ``X_T``; 4 to 13: ``C_PP`` to ``C_TT``; 14 to 21:
       ``K_PP`` to ``K_TZ``; 22: ``S00``; 23: ``S11``; 24: ``R_CUR``; 25:
       ``G_QK``; 26: ``G_QT``; 27: ``MEAS_P``; 28: ``MEAS_Z``; 29: ``G_RAD``;
       30: ``ONE``; 31: ``ZERO``
   * - b (4 bits)
     - 0: ``ONE``; 1: ``DR``; 2: ``INVY``; 3: ``W00``; 4: ``W01``; 5:
       ``W11``; 6: ``R_P``; 7: ``R_Z``; 8 to 14: ``C_PP``, ``C_PZ``, ``C_PK``,
       ``C_PT``, ``C_ZZ``, ``C_ZK``, ``C_ZT``; 15: ``ZERO``
   * - c (3 bits)
     - 0: ``ZERO``; 1: the destination word; 2: the current-set twin of an
       ``N_*`` destination; 3: ``G_RAD``; 4: ``C_PP``; 5: ``C_ZZ``; 6 and 7:
       ``ZERO``

Destinations are context words 0 to 34 and 38 to 41. Each destination word is
written by one column only, given by the sequence table, so every word has a
single result source.

Sequence table
~~~~~~~~~~~~~~

The layer step is a fixed program of turns. A context's program counter selects
one row of ``kf_sequence_rom`` in each of its turns. The row issues up to
``MAC_COLUMNS`` operations and the control actions below. The table is written
by ``tools/gen_sequence.py`` from the operation list of the reference model, for
every column count from 4 to 8, and committed. ``doc/operations.rst`` is
written by the same generator and lists every operation with its formats.

.. list-table:: Control actions of a row
   :header-rows: 1

   * - Action
     - Effect
   * - ``fetch0``, ``fetch1``
     - read geometry word 0 (into ``G_RAD``, ``G_QK``, ``G_QT``) or word 1
       (into ``G_ROW``, ``G_COL``) for the context's layer and eta bin
   * - ``invert``
     - start the inversion unit on ``S00``, ``C_PZ``, ``S11``
   * - ``branch_det``
     - if ``det_fail``, continue at the table's failure row instead
   * - ``search``
     - request the ROI and the search; waits while the ROI FIFO has no free
       slot or the layer's lane is busy
   * - ``wait_result``
     - wait until the search result has arrived
   * - ``skip_no_hit``
     - if not ``found``, go to the end row
   * - ``end``
     - flip the select if ``found``, then go to the next layer or free the
       context after layer 0

A waiting row issues nothing, and is executed again at the context's next turn.
A freshly loaded context starts at row 0. Rows 0 and 1 (``fetch0`` and the
radius step) run only for a fresh context. After ``end_step`` a context
continues at ``loop_pc``, because the next layer's ``fetch0`` is issued in the
invert row and its radius step in the end row. ``fetch0`` in row 0 reads the
context's own layer, and in any other row the next layer (layer - 1). On layer
0 that read and the end row's radius operations are harmless, since the
context is then freed. The failure path at ``fail_pc`` is a ``fetch1`` row and
a ``search`` row with ``skip_no_hit``. ``found`` is cleared when a search
request issues, so that path always continues at ``end_pc``.

``kf_sequence_rom`` has the parameter ``MAC_COLUMNS`` and is combinational:

.. list-table:: Sequence table ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``pc``
     - 6
     - row
   * - ``op_valid``
     - C
     - column issues an operation
   * - ``op_dst``
     - C x 6
     - destination word index
   * - ``op_a``, ``op_b``, ``op_c``
     - C x 5, C x 4, C x 3
     - operand select codes
   * - ``op_shift``
     - C x 6
     - shift before the exponent
   * - ``op_exponent``, ``op_negate``, ``op_wrap``, ``op_floor``
     - C each
     - operation marks
   * - ``fetch0``, ``fetch1``, ``invert``, ``branch_det``, ``search``,
       ``wait_result``, ``skip_no_hit``, ``end_step``
     - 1 each
     - control actions
   * - ``fail_pc``, ``end_pc``, ``loop_pc``
     - 6 each
     - branch targets (constants)

``kf_sequence_pkg`` gives ``dst_column(columns, word)``, the column that writes
each destination word. A row with ``wait_result`` and ``skip_no_hit`` continues
at ``end_pc`` when the result has no hit.
One layer step issues 65 operations:

.. list-table:: Layer step
   :header-rows: 1

   * - Phase
     - Operations
     - Depends on
   * - radius step
     - ``DR = G_RAD - R_CUR``, ``R_CUR = G_RAD``
     - ``fetch0``
   * - predict, first half
     - ``X_P`` and ``X_Z`` moved by ``DR``; ``C_PP``, ``C_ZZ``, ``C_PZ`` with
       the old ``C_PK``, ``C_ZT``, ``C_ZK``; ``C_PK``, ``C_PT``, ``C_ZK``,
       ``C_ZT`` moved
     - radius step
   * - predict, second half
     - ``C_PP``, ``C_ZZ``, ``C_PZ`` with the new ``C_PK``, ``C_ZT``, ``C_PT``;
       ``C_KK += G_QK``, ``C_TT += G_QT``
     - first half
   * - innovation
     - ``S00 = C_PP + MEAS_P``, ``S11 = C_ZZ + MEAS_Z``
     - second half
   * - inversion
     - ``invert`` (unit, no operation)
     - innovation
   * - inverse words
     - ``W00 = S11 x INVY``, ``W01 = -C_PZ x INVY``, ``W11 = S00 x INVY``
     - inversion
   * - gain
     - ``K_xP = C_xP x W00 + C_xZ x W01``, ``K_xZ = C_xP x W01 + C_xZ x W11``
       (16 operations, two dependent turns)
     - inverse words
   * - covariance
     - ``N_ij = C_ij - K_iP x C_Pj - K_iZ x C_Zj`` for the ten entries (20
       operations, two dependent turns; diagonal entries marked *floor*)
     - gain
   * - state update
     - ``X_x += K_xP x R_P``, then ``X_x += K_xZ x R_Z`` (8 operations, two
       turns)
     - residual and gain

The table places ``fetch1`` and ``search`` after the inverse words, never puts
two fetches in consecutive turns of one context, and places ``search`` no more
than two turns before the last covariance turn. The update bound below then
holds at every column count.

Update latency
~~~~~~~~~~~~~~

A column's latency from operand select to write-back is at most seven cycles, so
a result is written before the same context's next turn. From the cycle in
which a found residual is written into a context to the cycle in which the last
state update is written and the select flips, at most 36 cycles pass. The
covariance set that the flip selects is written by then. The engine asserts
this bound (an assertion in ``kf_update_engine``) on every update, and the
testbench runs fail on it. The table puts ``search`` two turns before the last
covariance turn, so the last state write is 47 cycles and the flip 48 cycles
after the search turn. A found result must therefore reach the context at least
12 cycles after its search turn, which the ROI generator and lane pipelines
guarantee.

Inversion unit
--------------

The unit takes ``S00``, ``S01`` (``C_PZ``) and ``S11`` and returns ``INVY``,
``E`` and ``det_fail`` to the context before its next turn.

1. ``det = S00 x S11 - S01 x S01``, 32-bit signed, exact.
2. ``det_fail`` if ``det <= 0`` or ``det <= DET_FLOOR`` (signed). ``INVY``
   and ``E`` are then 0 and the context keeps its prediction.
3. ``n`` is the shift that brings bit 30 to the leading one: ``m = det << n``
   has ``m[30] = 1`` (``n`` from 0 to 30). ``m15 = m[30:16]``, in
   [2^14, 2^15).
4. Table seed: ``y0 = RECIP_SEED[m15[13:8]]``, 64 entries of 16 bits,
   ``RECIP_SEED[i] = floor(2^29 / (2^14 + 256 i + 128) + 0.5)``.
5. Newton step: ``e = 2^30 - m15 x y0`` (32-bit), ``y1 = (y0 x e) >> 29``
   (floor), clamped to 32767.
6. ``INVY = y1``, ``E = n``. Then ``1 / det`` is close to
   ``INVY x 2^(n - 45)``, and an inverse word ``W = (S x INVY) >> w`` stands
   for ``W x 2^(w + E - 45)``. The operation table gives each ``w``.

Determinant floor
~~~~~~~~~~~~~~~~~

A determinant at or below ``DET_FLOOR`` comes from a saturated or unloaded
constant. The context then skips the inverse, gain and covariance phases, emits
the layer's widest window (``H_MAX`` in both coordinates), runs no search, keeps
the predicted state and covariance, and moves to the next layer. The event is
counted (``det_fail``). The reference model does the same.

ROI generator
-------------

For a ``search`` request the ROI generator computes:

1. ``sigma_p = isqrt(S00)`` and ``sigma_z = isqrt(S11)``, where ``isqrt`` is
   the floor of the square root of the word, and 0 for a negative word.
2. ``h_p = (N_SIGMA_P x sigma_p) >> 6`` and ``h_z = (N_SIGMA_Z x sigma_z) >> 5``
   (``N_SIGMA`` in Q4.4), each raised to ``H_MIN`` and then limited to
   ``H_MAX`` of its coordinate.
   With ``det_fail``, both are ``H_MAX``. ``H_MAX`` is at most 2047.
3. Azimuth bounds ``phi_lo = X_P - h_p`` and ``phi_hi = X_P + h_p``, modulo
   2^16. z bounds ``z_lo = X_Z - h_z`` and ``z_hi = X_Z + h_z``, saturated to
   16 bits.
4. Rows ``(phi x G_ROW) >> 22`` of each azimuth bound (phi unsigned) and columns
   ``((z + 32768) x G_COL) >> 22`` of each z bound, 10 bits each.

The ROI word goes to an eight-entry output FIFO, and the window, centre, inverse
words, bank and context number go to the lane of the layer (lane 0 for layers 0
and 1, lane 1 for layers 2 and 3). With ``det_fail`` the ROI is emitted and no
search is run. The engine issues ``search`` only when a FIFO entry is reserved
for it and the lane can take a request, so neither overflows. While
``roi_ready`` holds the FIFO full, a context at ``search`` waits and the other
contexts go on.

Hit selector
------------

Each lane serves one search at a time, reads one candidate per cycle, and
takes a new request once the reads of the previous one have been issued.

1. Bins: ``b_lo = phi_lo[15:10]``, ``b_hi = phi_hi[15:10]``. If
   ``(b_hi - b_lo) mod 64`` is 0 or 1, the lane reads ``b_lo`` and then ``b_hi``
   (once if equal). Otherwise the search is cut (``search_cut``): with
   ``b_c = X_P[15:10]``, it reads ``b_c - 1`` and ``b_c`` if ``X_P[9]`` is 0,
   else ``b_c`` and ``b_c + 1``. The cut is counted for every search without
   ``det_fail``, also for a seed with no bank.
2. In each bin it reads slots 0 to occupancy - 1 of the bank's SRAM for the
   layer. A search with no bank reads nothing.
3. A candidate is inside when ``(phi - phi_lo) mod 2^16 <= (phi_hi - phi_lo) mod
   2^16`` and ``z_lo <= z <= z_hi``. Others are skipped.
4. Residuals ``rp = phi - X_P`` (16-bit wrap) and ``rz = z - X_Z``. Inside the
   window both lie within 2047.
5. ``t1 = W00 x rp + W01 x rz`` and ``t2 = W01 x rp + W11 x rz`` (exact),
   ``chi = (t1 >>> 12) x rp + (t2 >>> 12) x rz`` (exact, signed).
6. The first inside candidate is kept. A later one replaces it only if its
   ``chi`` is strictly less.

The result is ``found``, ``R_P`` and ``R_Z`` of the kept candidate. All
candidates of a search share ``E``, so the mantissas order them correctly.

Register port and constants
---------------------------

The register map is in *Drawknife-KF interface*. The constants (``CONTROL``,
``IDLE_TIMEOUT``, ``DET_FLOOR``, ``N_SIGMA``, ``H_LIMIT_P``, ``H_LIMIT_Z``,
``MEAS_VAR``, ``INIT_COV``) and the counters are in the ``clk`` domain. Units
read the constants directly, so a write takes effect in the cycle after it is
done. Software loads the constants and the geometry RAM with ``enable`` at 0,
then sets ``enable``. To change them later it clears ``enable`` and waits until
``STATUS.busy`` is 0.

Geometry RAM
~~~~~~~~~~~~

The geometry RAM holds two words for each layer and eta bin, at word address
``{layer, eta, word}``.

.. list-table:: Geometry words
   :header-rows: 1

   * - Word
     - Bits 31:16
     - Bits 15:8
     - Bits 7:0
   * - 0
     - radius (``G_RAD``)
     - kappa scattering term (``G_QK``, unsigned)
     - t scattering term (``G_QT``, unsigned)
   * - 1
     - row scale (``G_ROW``, bits 31:16)
     - column scale (``G_COL``, bits 15:0)
     -

``G_QK`` and ``G_QT`` are zero-extended to 16 bits when they are fetched.

Engine reads take priority. A register access to the geometry RAM waits for a
cycle with no engine read. Because no context fetches in two consecutive turns,
at most eight cycles in a row carry engine reads, so a register access waits at
most eight ``clk`` cycles.

Handshake crossing
~~~~~~~~~~~~~~~~~~

The ``reg_clk`` side registers the port inputs. On a new request it loads the
address, write flag and data into holding registers without reset, and raises
its request level. The core sees the level through a two-flop synchronizer,
copies the holding registers, performs the access (waiting for the geometry RAM
if needed), loads its read-data register (no reset) on a read, and raises its
acknowledge level. The ``reg_clk`` side sees it through a two-flop synchronizer,
loads ``reg_rdata`` one cycle later and raises ``reg_ack`` in the same cycle,
and drops its request level. The core drops its acknowledge once the request
level has fallen. ``reg_ack`` falls after ``reg_req`` falls, and a new request
is taken only when the synchronized acknowledge is low.

Resets
~~~~~~

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Both assert asynchronously and are released through a reset synchronizer in
their own domain. In ``test_mode`` the flops take the reset straight from the
pin.

* A core reset clears the contexts, the seed stage, the hit buffer control, the
  ROI FIFO, the constants and the counters. ``hit_ready`` and ``seed_ready`` are
  low and ``roi_valid`` is low until the reset has ended. The SRAM contents are
  kept. A core reset never raises the acknowledge. A request that is pending
  when the core reset ends is performed then, once.
* A register-port reset drops ``reg_ack`` and the request level. An access
  that the core has already taken is completed exactly once, because the core
  works from its own copy. No new request is taken before the reset ends.
* The minimum length of ``rst_n`` is 16 ``clk`` cycles (136.16 ns, 5.4
  ``reg_clk`` cycles).
* The minimum length of ``reg_rst_n`` is 16 ``reg_clk`` cycles (400 ns), which
  is at least 47 ``clk`` cycles. It covers the longest core access in progress
  (three cycles of synchronizer, eight of geometry wait, the access and the
  acknowledge), so the synchronized acknowledge is low again when the reset
  ends.

Counters
~~~~~~~~

Every counter is 16 bits and stops at 65535. ``CONTROL.clear_counters`` and a
core reset clear them.

.. list-table:: Counters
   :header-rows: 1

   * - Name
     - Counts
   * - ``seeds_accepted``
     - seeds loaded into a context
   * - ``seeds_dropped``
     - seeds out of order
   * - ``hits_stored``
     - hits written to a bank
   * - ``hits_late``
     - hits of a closed bunch
   * - ``hits_bin_full``
     - hits dropped because their bin held eight
   * - ``rois_emitted``
     - ROI words accepted at the port
   * - ``det_fail``
     - determinants at or below the floor
   * - ``search_cut``
     - searches cut to two bins
   * - ``saturations``
     - operations whose result was saturated
   * - ``variance_floor``
     - updated variances raised to 1

Throughput and sizing
---------------------

A context issues one row per turn of eight cycles. The generated table for
``MAC_COLUMNS`` = C has ``T(C)`` turns per layer step without waits, and a seed
takes ``4 T(C) + 2`` turns with the two entry rows. Eight contexts then sustain
one seed every ``4 T(C) + 2`` cycles. The target is
``seed interval x C <= 384``.

.. list-table:: Rows per layer step (from the operation table)
   :header-rows: 1

   * - C
     - T(C)
     - Interval (cycles)
     - Interval x C
   * - 4
     - 20
     - 82
     - 328
   * - 5
     - 17
     - 70
     - 350
   * - 6
     - 15
     - 62
     - 372
   * - 7
     - 15
     - 62
     - 434
   * - 8
     - 15
     - 62
     - 496

From six columns up the step's dependency chain (15 turns) sets the interval.
Without waits, four to six columns would meet the target. Waits for the search
add to these figures, and the bench measures the real interval at the four
columns built, where bench run ``workload`` gives 82.08 cycles a seed (328
column-cycles). We claim the target at four columns only. Above four, no
interval is claimed beyond the table's figure without waits.

A lane reads at most 16 candidates a search and serves two layers, so at full
bins a lane is busy at most 2 x (16 + 2) cycles a seed, within the
interval at every allowed column count up to six. Occupancy is not the whole
cost, though. The context that issued a search stops at its ``wait_result``
row until the result is back, and a waiting row is tried again only at the
context's next turn, eight cycles later. With full bins the result comes back
after the ROI generator, up to 16 reads and the chi-square stages, which can be
later than the rows between ``search`` and ``wait_result`` allow, and then the
context loses whole turns. Bench run ``full_bins`` measures 98 cycles a seed
(392 column-cycles at four columns) against 82 without waits, that is two lost
turns a seed. It reports this figure as information, and the rate target is
held by the workload run.

The rate holds while a bunch's hits arrive faster than its seeds are processed.
Hits arrive one per cycle, and a bank is released only when the first seed of a
later bunch reaches the head. The rate therefore holds when the bunch's hits
over all layers, plus about 100 cycles of turnaround, fit in
``(seeds per bunch - 7)`` seed intervals, which no bunch of seven seeds or
fewer can meet. The workload run uses 48 seeds and up to 128 hits a layer a
bunch. Bench run ``two_seed``, with two-seed bunches, gives 181.67 cycles a seed
(727 column-cycles) as information.

``MAC_COLUMNS`` is set after the first synthesis, within 4 to 8, to the count
that comes nearest 32,000 placed cells.

Size at the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the full design (Yosys with the area script, slow
corner) gave the counts below, without the mapper's buffers, which the flow
removes at the floorplan.

.. list-table:: First synthesis
   :header-rows: 1

   * - MAC_COLUMNS
     - Cells
     - Flops
     - Cell area after scan (mm^2)
   * - 4
     - 83,400
     - 12,900
     - 1.56
   * - 6
     - 89,500
     - 13,400
     - 1.59

Even at four columns the block is far above 32,000 cells, so the planned size
is corrected, and no function is cut. The pipeline stages that placed timing
called for then brought the four-column design to 89,600 cells and 13,900 flops
(1.67 mm^2 of cells after scan), which is the planned size from here on. The counts differ
from the plan's estimate in three places. The contexts hold 47 words each
(6,016 flops where the plan counted 4,800). The selector's two lanes compute
the chi-square with six multipliers each at one candidate per cycle. The hit
buffer keeps 2,048 occupancy counter bits with their update and read logic.
``MAC_COLUMNS`` is 4, the count nearest 32,000 cells, which also gives the best
interval times column count.

Floorplan
---------

The outline is drawn from the four-column design after its timing stages. The
standard cells after scan replacement and the macros take 2.36 mm^2 at the
floorplan, so a 54% start needs 4.37 mm^2 of core. The core is 2,558.40 um wide
and 1,708.56 um high (452 rows), an aspect of 1.50, which keeps the band
between the SRAM strips low so that each lane stays near both banks of its
layers. Width and height are whole sites and rows.

* North strip: bank 0 of layers 0 to 3, west to east, R0 with the pins facing
  south, top edges on the core's north edge, 20 um apart. The strip is
  1,727 um long.
* South strip: bank 1 under its partners, MX with the pins facing north, bottom
  edges on the core's south edge.
* The strips start at the west edge and leave an opening of 831 um at the east
  end of each edge. The seed pins stand in the north opening, the register-port
  and test pins in the south opening, the hit pins at the centre of the west
  edge, and the ROI, ``clk`` and ``rst_n`` pins on the east edge below the
  geometry RAM.
* The geometry RAM sits against the east edge in the upper half of the band,
  R0 with its pins facing south.

Each 512x32 macro has 188 Metal2 pins along 410 um of its pin edge, at most 33
in any 50 um. A channel of four rows (15.12 um, 36 Metal3 tracks) is kept free
of rows along each strip's pin edge and under the geometry RAM, so every pin can
turn out on its own track before it meets a cell. The read-data flops are placed
on the first rows outside it. The gaps between macros in a strip hold no rows.

Placement against the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/placement_units.png`` colours the placed design of the frozen RTL by
unit (``scripts/save_unit_picture.py``, which also prints each unit's box and
centroid). Set beside the plan, it shows:

* The hit writer and the occupancy counters sit at the west, in front of the
  hit pins, so the counters of layers 2 and 3 lie 700 to 1,000 um west of
  their own macros. Every read-data flop lies within 33 to 44 um (mean) of its
  macro's pin edge.
* Lane 0 takes the west halves of the strips and lane 1 the east halves, and
  the placer also splits them by height: lane 0 leans north toward the
  contexts, lane 1 south toward the ROI generator. Each lane is therefore about
  1,000 um from the far bank of its layers.
* The eight contexts, interleaved word by word (centroids within 20 um of each
  other), fill the north half of the band east of x = 780 um around the seed
  stage and the geometry RAM. The operand select sits at the band's centre
  with columns 0, 2 and 3 just south-east of it. Column 1 lies about 500 um
  further west.
* The inversion unit takes the south-east and reaches into the south opening,
  the ROI generator the east edge below the geometry RAM, and the register
  core lies between the two.

On the placed database with ideal clocks, no path that crosses units is short
because a unit is spread: the seed stage to ``hit_ready`` keeps +0.373 ns on a
1,500 um run that the pin plan sets, paths into column 1 +1.09 ns, the hit
buffers to the lanes +0.60 ns and the inversion unit to the contexts +1.09 ns.
We therefore set no region. The routed design's worst paths are discussed with
each run in ``runs/``.

Power grid
~~~~~~~~~~

* Metal1 followpins, 0.44 um, on every row.
* TopMetal1 straps, 6.0 um wide at a 75.6 um pitch, VDD and VSS 37.8 um apart,
  upright across the block. They are the block's power pins.
* Metal5 straps, 2.2 um wide at 75.6 um, horizontal, at row middles so that
  they never overlap a Metal1 rail. They take about 7% of the Metal5 tracks.
* Over each SRAM, Metal5 straps at an 18.9 um pitch cross the macro's Metal4
  supply pins. ``VDDARRAY!`` joins VDD.
* Nothing is drawn on TopMetal2.

The rails reach TopMetal1 through via stacks two cuts wide, which keeps
Metal2 to Metal4 open under the wide straps. At an assumed 100 mW, which is an
upper bound and not a measurement, the drop of a rail between two straps is
about 0.02 mV and that of a TopMetal1 strap fed every 200 um under 0.03 mV,
far below 3%. The pitch is therefore set by reaching the SRAMs and by the
routing cost, and the measured drop comes from sign-off at the workload's power
with the chip's feed points.

Clocks, test and power
----------------------

The core clock ``clk`` is 8.51 ns and ``reg_clk`` 25 ns, asynchronous. Clock
gates are ``sg13g2_slgcp_1`` behind ``kf_clock_gate``, with the test enable on
``scan_en``.

Clock gating
~~~~~~~~~~~~

The ``clk`` tree has two levels of gates. Each unit has one unit gate near the
root, and the unit's bank gates and its other registers are clocked from it.
The bank gates open only in a cycle that writes their bank, for example a
context's word group, a column stage or a bank's occupancy counters. Each SRAM
wrapper keeps its macro gate and its read-capture gate on the root, and the flow
moves the macro gates to an early branch of their own.

A unit gate must be open in every cycle in which a register below it can
change. Most of a unit's work is known a cycle ahead, so the enable is a busy
flag, loaded on the root clock from the unit's state of the cycle before, ORed
with the few registered inputs that can start work without notice. Every enable
also takes the core reset, so that reset values load even when the reset shows
no edge at power-up. The busy flags reset high, so each unit sees one edge after
the reset ends, which is the edge that raises ``load_ready``.

.. list-table:: Unit gates
   :header-rows: 1

   * - Unit
     - Busy flag, from the cycle before
     - Also in the enable
   * - seed stage
     - a seed at the port or in the skid buffer
     - ``port_valid``
   * - hit buffer
     - a hit at the port or in the wait register, a hit in the occupancy
       pipeline, a filling bank, a seed in the seed stage, ``flush_request``,
       ``flush_pending``, a lane that is not idle
     - ``port_valid``, ``flush_request``
   * - update engine, with its columns and the inversion unit
     - a busy context, ``load_valid``, a column or inversion stage in flight, a
       geometry fetch in flight
     - ``load_valid``
   * - each search lane
     - the lane gate's enable: a request, a bin walk, a read token or a
       chi-square stage in flight
     - the lane request
   * - ROI generator
     - ``search_valid``, the stage and pixel conversion flags, ``roi_valid``,
       the request spacing, a lane reservation
     - ``search_valid``
   * - register core
     - none
     - ``request_synced``, an access in progress

Some of this needs a word of explanation:

* The read-data select flags beside each hit SRAM follow the lanes' reads, so
  the hit buffer counts a lane that is not idle as work.
* In the engine, the copies of the context in turn (``cur_select``,
  ``cur_layer``, the ``MEAS_VAR`` selects and ``fetch_pc``) read zero for an
  idle context, the geometry word flag is taken only with a fetch, and the
  geometry write finds its context from the turn counter, three cycles after
  the turn. No engine register therefore changes while the engine is idle,
  although the turn counter runs.
* A search result lands only in a busy context, so the engine enable does not
  take the lanes' results. ``kf_update_engine`` asserts this.

The registers below stay on the root clock.

.. list-table:: Registers on the root clock
   :header-rows: 1

   * - Registers
     - Unit
     - Reason
   * - reset synchronizers
     - top level
     - they must see every edge
   * - request synchronizer
     - register core
     - crossing from ``reg_clk``
   * - turn counter
     - update engine
     - free-running, it sets the context rotation
   * - busy flags
     - every unit but the register core
     - they open the unit gates
   * - ``seed_ready``, ``hit_ready`` and their copies ``port_open``
     - seed stage, hit buffer
     - they follow ``CONTROL.enable``, which changes without work in the unit
   * - ``quiet``
     - hit buffer
     - it follows the contexts and the seed stage for the flush
   * - port registers, behind a gate enabled by ``seed_ready`` or
       ``hit_ready``
     - seed stage, hit buffer
     - they take the pins in every cycle in which ready is high
   * - counters, behind a gate enabled by an event, a clear or the reset
     - register core
     - the events come from every unit
   * - read-pending flags, macro and capture gates
     - SRAM wrappers
     - the macro gates sit on an early branch of the tree

The port registers are gated by ready alone. Gating the data by ``valid`` as
well would use ``seed_valid`` and ``hit_valid`` in their own cycle ahead of a
gate, and the interface allows that for ``roi_ready`` only.

With no seeds, hits or register accesses, and once the last bank has closed
and the last ROI word has left, every unit gate is closed. In a
synthesis of this RTL (``make synth``, ``MAC_COLUMNS`` = 4) the free-running
``clk`` net has 55 sinks: 28 gates (7 unit gates, 2 port gates, the counter gate
and 18 SRAM gates) and 27 flops. An idle clock therefore reaches those 27 flops
and the 106 port flops, and ``reg_clk`` clocks its 133 flops (the register
port's side of the crossing and its reset synchronizer).

Every flop is a scan flop. Nine chains are stitched by the flow: chains 0 to 7
on ``clk`` and chain 8 on ``reg_clk``. No chain ends on a synchronizer's first
stage.

Clock tree
~~~~~~~~~~

The ``clk`` tree reaches 13,777 register clock pins and 405 clock gates from
the clock pin on the east edge, and the nine SRAM gates hang on a branch of
their own. The kit allows eight sinks on every net of the tree, so the
registers need five levels of fanout (8^5 = 32,768) below the two gate levels.
The engine's unit gate, whose subtree is the deepest, lies about 1.0 mm from the
pin.

Most of the tree's power is in its buffers and wires, and most of that in the
leaves, since every leaf buffer toggles with its registers. The tree is built in
the tree stage (``flow/post_cts.tcl``) in this order:

1. The tree builder builds the whole tree with no dummy loads. Long branches
   are buffered with ``sg13g2_buf_8`` every 400 um (see below).
2. The SRAM branch is built (see below). The builder's delay chains, with
   which it matches gated branches to each other, are taken out, each delay
   buffer's loads going onto its input net (``flow/clock_unchain.tcl``). Every
   net over eight sinks gets a copy of its driver beside the farther half of
   its sinks.
3. Each lower clock gate whose registers lie more than 0.9 ns below its own
   clock pin is taken off the builder's net and fed from the top of its unit
   gate's net (``flow/clock_feed.tcl``). The builder treats a lower gate as one
   more sink of the unit gate's net, so a gate with a deep subtree of its own
   would get the clock as late as a register there, and every other branch
   would then be delayed to match it.
4. The builder's top of the tree, from the clock pin down to the first clock
   gates and the ungated registers, is replaced by a trunk
   (``flow/clock_trunk.tcl``). Unit gates whose registers lie more than 1.5 ns
   below them get a line of their own from the root buffer at the pin, so the
   deepest subtrees start first. The other taps get a tree of lines by
   recursive halving, each half fed at its centroid. Feeds and trunk are
   drive-8 repeated lines, with repeaters every 400 um and groups of at most
   eight taps within 150 um on one net.
5. Leaf buffers over 0.19 ns at their sinks are made stronger
   (``flow/clock_balance.tcl``).
6. Each clock port gets a drive-8 buffer at the pin. The SDC drives the ports
   from a drive-2 cell, and the builder's first buffer was 650 um away.
7. Every net of the tree is brought to 0.25 ns at slow on the placement
   estimate (``flow/clock_slew.tcl``). A clock gate (drive 1) whose net misses
   it gets a drive-8 buffer beside it, so that no gate drives a long wire. A
   buffer is copied beside the farther half of its sinks, or repeated halfway
   to a lone far sink.
8. Each leaf buffer is set to the smallest drive whose registers see at most
   0.15 ns at slow (``flow/clock_sizing.tcl``). Buffers that drive wires into the tree keep
   drive 8, because a weaker one slows the edge at every buffer below it.
9. Registers that arrive more than 0.30 ns before the latest register are
   delayed at the highest net whose whole subtree can take the delay, by one
   ``sg13g2_buf_2`` beside the net's driver for each 0.12 ns
   (``flow/clock_skew.tcl``). Registers that hang straight on a net beside
   subtrees that cannot take it get a delayed buffer of their own. Only
   whole stages that fit under the latest arrival are added, so the latest
   never moves and the balance stops up to one stage short of its window.
10. New buffers are legalized, steps 7 and 9 run again, and step 7 once more.
    The tree's cells are then held in place while timing repair's hold buffers
    are legalized.
11. In each round of the post-route repair, early registers are delayed again
    in the same way on sign-off's extraction, to a 0.42 ns window
    (``flow/clock_skew_routed.tcl``). Routing spreads the registers again,
    because the long upper nets come out faster than estimated: on build b11
    skew went from 0.584 ns at the tree stage to 0.790 ns after routing.

The limits on the final layout, with sign-off's extraction, are:

* Register skew on ``clk`` at most 0.6 ns at slow on the frozen layout. The
  ECO's skew, under the kit update's wire capacitance, is reported beside it.
* Every net of the tree at most 0.30 ns of transition at slow, the gates' input
  and output nets included, and every register clock pin at most 150 ps at
  typical.
* The registers on port paths and the reset synchronizers' first stages within
  0.5 ns of their clock's mean arrival at every corner.
* The SRAM lead, below, at least 1.0 ns at slow.

The tree-stage targets of steps 7 to 9 leave room for what routing and
extraction add. On release 1.0 skew went from 0.88 ns at the tree stage to
0.97 ns after routing and 1.24 ns on the final layout, mostly through
clock-pin buffers that the post-route repair put on register pins over
0.19 ns. Leaves at 0.15 ns leave that repair nothing to buffer. The ECO's
extra wire capacitance moved release 1.0's latest arrival by 0.12 ns and the
worst net's transition by 0.06 ns, and the 0.05 ns of margin on every net
covers the latter. The other three limits bind the ECO too.

.. list-table:: Release 1.0's tree at each stage, slow corner
   :header-rows: 1

   * - Figure
     - Tree stage, estimated wires
     - Routed, extracted
     - Final, extracted
   * - Register insertion
     - 3.669 to 4.551 ns
     - 3.377 to 4.343 ns
     - 3.378 to 4.623 ns
   * - Register skew
     - 0.882 ns
     - 0.966 ns
     - 1.244 ns

This tree, built on the 1.1 placement, has 4.174 to 4.597 ns of insertion and
0.424 ns of skew at the tree stage on estimated wires, after timing repair. Its
routed and final figures belong to the run record of the layout that carries
it.

Trunk repeaters
^^^^^^^^^^^^^^^

Trunks and long branches are buffered with ``sg13g2_buf_8``. Their spacing
comes from the flow's clock wire (2.49 ohm/um and 0.145 fF/um, an average of
Metal2 to Metal5). A chain of drive-8 buffers on that wire gives, at the slow
corner:

.. list-table:: Drive-8 repeater chain on the clock wire, slow corner
   :header-rows: 1

   * - Spacing (um)
     - 100
     - 200
     - 300
     - 400
     - 600
     - 800
   * - Delay (ns/mm)
     - 1.18
     - 0.69
     - 0.54
     - 0.47
     - 0.43
     - 0.43
   * - Slew at the next buffer (ns)
     - 0.04
     - 0.05
     - 0.07
     - 0.09
     - 0.16
     - 0.25

We buffer every 400 um. That is within 10% of the best delay per mm, and its
slew of 0.09 ns at slow leaves room under the 0.30 ns net limit. The tree
builder's spacing in earlier runs, 100 um, cost about 1 ns of insertion across
this die.

SRAM lead
^^^^^^^^^

The SRAMs' clock pins are driven early. The lower bound on the lead over the
registers that drive their inputs is 1.0 ns at the slow corner after OCV,
because the address, mask and data hold there is up to 0.91 ns. The upper
bound comes from the inputs' setup: a register's clock-to-output and wire, up
to 0.97 ns of setup (the enables) and the 0.26 ns setup uncertainty must fit
into the period less the lead. On trial tM's tree, at a lead of 1.78 ns, the
SRAM inputs had 2.54 ns of setup slack at slow on estimated wires, so the lead
may grow to about 4 ns before their setup binds. The same lead gives the read
paths their time back, since the macro's access is up to 6.5 ns at slow.

Each SRAM's clock gate is taken off the clock net before the tree is built and
placed beside the macro's clock pin. The nine gates then hang on a branch of
their own: a root buffer at the clock port, repeaters every 600 um, a trunk
buffer at the middle of the SRAM columns and one buffer for each column, a lone
gate's column too, with repeaters every 600 um between the trunk and a far
column. Every buffer is of drive 8 or less. The branch reaches the SRAM clock
pins at 2.1 to 2.4 ns at slow. Because the skew balance delays early branches
and never speeds up the latest, the registers' insertion stays above the
branch's by more than the 1.0 ns bound. Read data is captured in flops beside
each macro's pin edge.

Maximum transition
~~~~~~~~~~~~~~~~~~

The kit's Liberty allows 2.5 ns of transition on every standard-cell pin at the
slow corner, and 0.595 ns on the SRAM address, data, enable and clock pins.
Near the cell limit a single net costs more delay than the setup margin holds.
A drive-1 NAND3 into 97.5 fF, for example, falls in 1.31 ns and takes about
1.1 ns, against 0.21 ns into 10 fF. Both modes' constraints therefore set two
tighter limits:

* 0.5 ns on the design, for data nets.
* 0.30 ns on the clock paths of ``clk`` and ``reg_clk``.

Each limit applies at every corner of the mode, and the slow corner binds.

The table compares data limits at the slow corner. Setup is that of the scan
flop ``sg13g2_sdfrbpq_1`` with its clock at 0.2 ns. The extra delay is what a
transition at the limit adds to a drive-1 NAND2 into 10 fF, over a 0.1 ns
input, and the load is what a drive-1 NAND2 can drive within the limit. The
last three columns come from the placed database of release 1.0 on the
placement wire estimate: the data nets over the limit in the functional mode,
the buffers that ``repair_design`` adds with the flow's 20% slew margin, and
the endpoints then left with less than 1 ns of setup slack on ideal clocks. The
kit's row is the database as placed.

.. list-table:: Data transition limit, slow corner
   :header-rows: 1

   * - Limit (ns)
     - Share of 8.51 ns
     - Flop setup (ns)
     - Extra NAND2 delay (ns)
     - NAND2 load (fF)
     - Nets over
     - Buffers added
     - Endpoints under 1 ns
   * - 0.3
     - 3.5%
     - 0.380
     - 0.065
     - 30
     - 11,431
     - 19,073
     - 58
   * - 0.5
     - 5.9%
     - 0.448
     - 0.111
     - 53
     - 3,724
     - 6,200
     - 37
   * - 0.75
     - 8.8%
     - 0.492
     - 0.159
     - 81
     - 1,706
     - 2,788
     - 230
   * - 1.0
     - 11.8%
     - 0.533
     - 0.198
     - 109
     - 717
     - 1,262
     - 358
   * - 2.5 (kit)
     - 29.5%
     - 0.719
     - 0.377
     - 277
     - 1
     - 0
     - 472

We take 0.5 ns. A net at the limit costs its receiver about 0.1 ns, and a
drive-1 NAND2 can still drive about 50 fF, so repair acts on about 3% of the
116,000 nets. The buffers add 0.093 mm^2 (about 5% of the standard-cell
area) and leave far fewer near-critical endpoints than 0.75 ns, which costs
half as much. At 0.3 ns the buffers' own delay takes over, and three times as
many buffers leave 58 endpoints under 1 ns against 37. The value also lies
under the SRAM inputs' own limit. Extracted wires load those pins more than the placement
estimate, so the margin is needed there.

On the same database, ``repair_design`` brings every data net under 0.5 ns
except ``scan_out[2]`` to ``scan_out[7]``, which stay at 0.83 to 2.08 ns. Their
port buffers sit 1.6 to 2.7 mm from the pins, and the resizer leaves the wire
into an output port unbuffered. The scan-out port buffers must therefore be
placed at their pins.

For the clock paths we take 0.30 ns, the slow-corner target for every net of
the tree (Clock tree). It is half the SRAM clock pins' 0.595 ns, and a chain of
drive-8 repeaters meets it at up to 800 um spacing. The clock gate
``sg13g2_slgcp_1`` has no stronger size and reaches 0.30 ns into 45.6 fF, so a
gate that drives a long net needs a buffer beside it. Slews at typical are
about two thirds of those at slow, which puts 0.30 ns at about 0.20 ns there.
Register clock pins are held tighter, by the tree's leaf budget and by
sign-off's 150 ps at typical. A 0.30 ns clock edge adds 0.04 ns to a flop's
clock-to-output over a 0.19 ns edge.

Sign-off's electrical check reads both modes' constraints and judges every pin
at every corner against the tightest Liberty or SDC limit. The timer applies
the design limit to the clock tree as well, but it does not apply a
``-clock_path`` limit to a propagated clock. Tree pins are therefore held to
0.5 ns by sign-off, and the 0.30 ns limit is measured by the project's
clock-tree check at every pin of the tree at every corner. It times the
functional mode; the shift mode has the same tree with every gate open.

Release 1.0 meets neither value on its clock tree. On its routed database,
before the post-route repair, 70 pins of the tree are over 0.30 ns at slow on
the flow's extraction, and 8 over 0.5 ns. After that repair the hit buffer's
unit gate still drives a net with 0.69 ns at slow, so that layout fails
sign-off's electrical check under these constraints. The ECO is timed with the
same constraints, and its 10% higher wire capacitance raised that net to
0.75 ns. The frozen tree therefore needs about 10% of room under 0.30 ns, or
the ECO must repair the tree.

Internal interfaces
-------------------

Units talk over the signals below. All are in the ``clk`` domain, registered at
the sender unless marked. ``ctx`` is a 3-bit context number.

.. list-table:: Seed stage, hit buffer and engine
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``head_valid``, ``head_tag[5:0]``
     - seed stage to hit buffer
     - the head seed and its tag
   * - ``stage_tags_valid[2:0]``, ``stage_tags[2:0][5:0]``
     - seed stage to hit buffer
     - every seed held in the stage, for bank release
   * - ``head_verdict[1:0]``, ``head_bank``
     - hit buffer to seed stage (combinational)
     - wait, accept with bank, accept with no bank, or drop
   * - ``head_take``
     - seed stage to hit buffer (combinational)
     - the head seed leaves this cycle (into the load register, or dropped)
   * - ``load_valid``, ``load_ready``
     - seed stage and engine
     - ``load_ready`` is registered and high when the write slot of the next
       cycle belongs to a free context. In that cycle the seed stage takes the
       head into its load register, and in the next the engine writes the
       context of that cycle's write slot
   * - ``load_state[3:0][15:0]``, ``load_eta[4:0]``, ``load_tag[5:0]``,
       ``load_bank``, ``load_no_bank``
     - seed stage to engine
     - the seed's initial state and binding
   * - ``ctx_busy[7:0]``, ``ctx_bank[7:0]``, ``ctx_no_bank[7:0]``
     - engine to hit buffer (registers)
     - which banks contexts hold; a seed in the load register is not counted
       here, since ``load_valid`` and ``load_tag`` show it to the hit buffer,
       which treats it as a seed of the stage

.. list-table:: Engine, ROI generator and selector
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``search_valid``, ``search_ctx``, ``search_layer[1:0]``,
       ``search_tag[5:0]``, ``search_bank``, ``search_no_bank``,
       ``search_det_fail``, ``search_x_p``, ``search_x_z``, ``search_s00``,
       ``search_s11``, ``search_w00``, ``search_w01``, ``search_w11``,
       ``search_row_scale``, ``search_col_scale``
     - engine to ROI generator
     - one request, issued only when the next two signals allow it
   * - ``roi_slot_free``
     - ROI generator to engine
     - a FIFO entry is free and not reserved
   * - ``lane_free[1:0]``
     - ROI generator to engine
     - the lane can take a request
   * - ``lane_req_valid``, ``lane_req_*``
     - ROI generator to each selector lane
     - window bounds, centre, inverse words, bank, layer, context
   * - ``lane_idle``
     - each selector lane to ROI generator and hit buffer
     - the lane has no bin walk and no read in flight, and can take a request
   * - ``result_valid[1:0]``, ``result_ctx[1:0][2:0]``, ``result_found[1:0]``,
       ``result_r_p[1:0][15:0]``, ``result_r_z[1:0][15:0]``
     - selector to engine
     - one result per lane, written into the context in the same cycle

.. list-table:: Memories, constants and counters
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``occ_bank``, ``occ_layer``, ``occ_bin``, ``occ_count[3:0]``
     - selector lane and hit buffer (one port a lane, combinational)
     - occupancy of one bin
   * - ``rd_en``, ``rd_bank``, ``rd_layer``, ``rd_addr[8:0]``, ``rd_data[31:0]``
     - selector lane and hit buffer (one port a lane)
     - SRAM read, data in a flop two cycles after ``rd_en``
   * - ``geo_rd_en``, ``geo_rd_addr[7:0]``, ``geo_rd_data[31:0]``
     - engine and register port
     - geometry read, data in a flop two cycles after ``geo_rd_en``
   * - constants
     - register port to all units
     - the register fields by name
   * - ``count_*``
     - units to register port
     - one pulse (or a small count) per event
