Drawknife-KF interface
======================

Drawknife-KF takes pixel hits and outer-tracker seeds on two valid/ready
streams, and returns one region of interest (ROI) per seed and layer on a third.
Constants and the geometry RAM are written over a request/acknowledge register
port in a clock domain of its own. Word formats and arithmetic are given in
*Drawknife-KF specification*. This note gives what is seen at the ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - east
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - east
     - core reset, active low
   * - ``hit_valid``, ``hit_data``
     - in
     - 1, 40
     - ``clk``
     - west
     - hit stream
   * - ``hit_ready``
     - out
     - 1
     - ``clk``
     - west
     - hit stream
   * - ``seed_valid``, ``seed_data``
     - in
     - 1, 64
     - ``clk``
     - north
     - seed stream
   * - ``seed_ready``
     - out
     - 1
     - ``clk``
     - north
     - seed stream
   * - ``roi_valid``, ``roi_data``
     - out
     - 1, 48
     - ``clk``
     - east
     - ROI stream
   * - ``roi_ready``
     - in
     - 1
     - ``clk``
     - east
     - ROI stream
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register-port clock, 40 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register-port reset, active low
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - ``reg_clk``
     - south
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - south
     - register acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static in ``func``
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - ``clk`` (0 to 7), ``reg_clk`` (8)
     - south
     - scan chains

Every input is registered at the port with no logic before the flop, and every
output comes straight from a flop. ``roi_ready`` is the one exception: it
enables the output FIFO's pop in its own cycle, so that a word can be taken on
every edge, and its 3.8 ns budget covers that logic.

Streams
-------

A word moves on a rising ``clk`` edge where ``valid`` and ``ready`` are both
high. ``valid`` and the data do not depend on ``ready``, and the block's
``ready`` outputs do not depend on the inputs' ``valid`` in the same cycle.
Once the block raises ``roi_valid`` it holds the word until it is taken.

* ``hit_ready`` and ``seed_ready`` are low during a core reset and while
  ``CONTROL.enable`` is 0. ``hit_ready`` is also low while a hit of a new bunch
  waits for a free bank, and ``seed_ready`` while the seed stage holds two seeds.
* ``hit_ready`` falls one cycle after the waiting hit is taken, so one more hit
  is taken and held behind it. Neither hit is lost.
* ``roi_valid`` is low during a core reset.

Ordering
~~~~~~~~

* A seed's four ROIs come out in layer order 3, 2, 1, 0. ROIs of different
  seeds may interleave, and their order across seeds is free. A checker must
  match ROIs by content within a bunch.
* Hits of one bunch may interleave layers in any order. Within one bin of one
  layer, the arrival order decides which of two hits with equal chi-square is
  kept (the first).
* Hits and seeds of one bunch may arrive in any order relative to each other. A
  seed waits until its bunch is closed (a hit of a later bunch, or
  ``IDLE_TIMEOUT`` + 2 cycles after its last hit), so seeds arriving first are
  held, and hits arriving after the bunch closed are dropped and counted.
* Bunches must come in tag order on each stream, and a bunch may carry hits
  and no seeds, seeds and no hits, or nothing. A seed up to 31 bunches ahead of
  the newest closed bunch waits for its own bunch. A seed older than the last
  seed taken is dropped and counted.
* A seed that comes after a seed of a later bunch is out of order and is
  dropped once the later seed is taken. Seeds with tags t, t + 10 and t thus
  lose the second seed of bunch t. The later seed, while it waits at the head,
  also frees bunch t's bank as soon as no seed in the block is bound to it or
  holds its tag.
* Hits run at most two bunches ahead of the seeds. The hit stream stalls until
  a seed of a later bunch is presented.
* When a seed's bunch closes with no hits, the seed runs without hits and still
  emits four ROIs.

Back-pressure on ``roi_ready`` stalls only the contexts that reach their ROI
step. The other contexts go on, and no word is lost.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_addr``, ``reg_we`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` rises. The block raises ``reg_ack`` when the access is
done, with ``reg_rdata`` valid on a read. The requester drops ``reg_req``, and
the block then drops ``reg_ack``. ``reg_rdata`` holds its value until the next
read completes. Addresses are byte addresses of 32-bit words, and bits 1:0 are
ignored.

An access takes 6 to 10 ``reg_clk`` cycles from ``reg_req`` rising to
``reg_ack`` rising. A register access takes 6, a geometry RAM write 6 to 9 and
a geometry RAM read 7 to 10, because a geometry RAM access waits up to eight
``clk`` cycles for a free cycle. An access raised before the second ``reg_clk``
edge after ``reg_rst_n`` ends takes up to two cycles more.

Register map
~~~~~~~~~~~~

Every register is in the ``clk`` domain. Access is RW (read and write), RO
(read only) or W1 (writing 1 starts the action once, and the bit reads 0).
Reset values are those after a core reset, which clears every register but the
geometry RAM. A register-port reset leaves them alone.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
   * - 0x0000
     - ``ID``
     - RO
     - 0x4B46_0100 + ``MAC_COLUMNS`` (0x4B46_0104 as built)
   * - 0x0004
     - ``CONTROL``
     - RW, W1
     - 0x0000_0000
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x0000_0000
   * - 0x0010
     - ``IDLE_TIMEOUT``
     - RW
     - 0x0000_0100
   * - 0x0014
     - ``DET_FLOOR``
     - RW
     - 0x0000_0000
   * - 0x0018
     - ``N_SIGMA``
     - RW
     - 0x0000_3030
   * - 0x001C
     - ``H_LIMIT_P``
     - RW
     - 0x07FF_0001
   * - 0x0020
     - ``H_LIMIT_Z``
     - RW
     - 0x07FF_0001
   * - 0x0040 + 4 l
     - ``MEAS_VAR[l]``, l = 0 to 3
     - RW
     - 0x0000_0000
   * - 0x0080 + 4 i
     - ``INIT_COV[i]``, i = 0 to 9
     - RW
     - 0x0000_0000
   * - 0x0100 + 4 k
     - counter k, k = 0 to 9
     - RO
     - 0x0000_0000
   * - 0x1000 + 4 w
     - geometry RAM word w, w = 0 to 255
     - RW
     - none, kept through both resets

.. list-table:: Fields
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``ID``
     - 31:16
     -
     - RO
     - 0x4B46
     - block code
   * -
     - 15:8
     -
     - RO
     - 0x01
     - version
   * -
     - 7:0
     - ``MAC_COLUMNS``
     - RO
     - 4
     - multiply-accumulate columns of this build
   * - ``CONTROL``
     - 0
     - ``enable``
     - RW
     - 0
     - while 0, ``seed_ready`` and ``hit_ready`` stay low
   * -
     - 1
     - ``flush``
     - W1
     - 0
     - frees both banks and clears the tag history once the block is quiet
   * -
     - 2
     - ``clear_counters``
     - W1
     - 0
     - clears the ten counters
   * - ``STATUS``
     - 0
     - ``busy``
     - RO
     - 0
     - a context is busy, or a seed is in the seed stage or its load register
   * -
     - 1
     - ``flush_pending``
     - RO
     - 0
     - a flush waits for the block to become quiet
   * -
     - 15:8
     - contexts busy
     - RO
     - 0
     - bit 8 + c for context c
   * -
     - 17:16
     - bank 0 state
     - RO
     - 0
     - north bank: 0 free, 1 filling, 2 closed
   * -
     - 19:18
     - bank 1 state
     - RO
     - 0
     - south bank, coded as bank 0
   * - ``IDLE_TIMEOUT``
     - 15:0
     -
     - RW
     - 256
     - a bunch closes ``IDLE_TIMEOUT`` + 2 ``clk`` cycles after its last hit
       is taken
   * - ``DET_FLOOR``
     - 31:0
     -
     - RW
     - 0
     - determinant floor, signed
   * - ``N_SIGMA``
     - 7:0
     - ``N_SIGMA_P``
     - RW
     - 0x30
     - azimuth window in sigmas, Q4.4
   * -
     - 15:8
     - ``N_SIGMA_Z``
     - RW
     - 0x30
     - z window in sigmas, Q4.4
   * - ``H_LIMIT_P``
     - 10:0
     - ``H_MIN_P``
     - RW
     - 1
     - least azimuth half-width, azimuth LSB
   * -
     - 26:16
     - ``H_MAX_P``
     - RW
     - 2047
     - largest azimuth half-width, azimuth LSB
   * - ``H_LIMIT_Z``
     - 10:0
     - ``H_MIN_Z``
     - RW
     - 1
     - least z half-width, z LSB
   * -
     - 26:16
     - ``H_MAX_Z``
     - RW
     - 2047
     - largest z half-width, z LSB
   * - ``MEAS_VAR[l]``
     - 15:0
     - ``MEAS_P``
     - RW
     - 0
     - azimuth measurement variance of layer l, format of ``C_PP``
   * -
     - 31:16
     - ``MEAS_Z``
     - RW
     - 0
     - z measurement variance of layer l, format of ``C_ZZ``
   * - ``INIT_COV[i]``
     - 15:0
     -
     - RW
     - 0
     - initial covariance entry i: PP, PZ, PK, PT, ZZ, ZK, ZT, KK, KT, TT for
       i = 0 to 9
   * - counter k
     - 15:0
     -
     - RO
     - 0
     - event count, stops at 65535
   * - geometry RAM
     - 31:0
     -
     - RW
     -
     - word w = ``{layer, eta, word}``, as the specification's geometry words
       give it

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - k
     - Counter
   * - 0x0100
     - 0
     - ``seeds_accepted``
   * - 0x0104
     - 1
     - ``seeds_dropped``
   * - 0x0108
     - 2
     - ``hits_stored``
   * - 0x010C
     - 3
     - ``hits_late``
   * - 0x0110
     - 4
     - ``hits_bin_full``
   * - 0x0114
     - 5
     - ``rois_emitted``
   * - 0x0118
     - 6
     - ``det_fail``
   * - 0x011C
     - 7
     - ``search_cut``
   * - 0x0120
     - 8
     - ``saturations``
   * - 0x0124
     - 9
     - ``variance_floor``

Address bits 15:2 are decoded in full. Other addresses, 0x000C among them, read
as 0, and writes to them or to read-only registers are ignored. Bits outside
the fields are ignored on a write and read as 0.

Every write to ``CONTROL`` loads ``enable`` from bit 0, so a write that sets
``flush`` or ``clear_counters`` carries the ``enable`` wanted with it (0x3
flushes and keeps the block enabled, 0x2 flushes and disables it). ``STATUS``
is sampled in one ``clk`` cycle of the read access. Counters are cleared by
``clear_counters`` and by a core reset, and a counter that sees several events
in one cycle (``search_cut``, ``saturations``, ``variance_floor``) adds them
all.

The geometry RAM is not cleared by either reset. Its contents are undefined at
power-up and must be loaded before the first ``enable``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A register write against an engine read of the geometry RAM: the engine read
  goes first, and the register access takes the next free cycle, at most eight
  cycles later. An engine read in the same cycle as a register write to that
  word returns the old word.
* A register write to a constant in use: the new value applies from the cycle
  after the write. An operation, ROI or search that reads the constant uses the
  value of its own cycle, so a seed in flight can see both. Software writes
  constants with ``enable`` at 0 and ``busy`` clear.
* ``flush`` while contexts are busy or seeds are held: it waits, with
  ``flush_pending`` set, and acts one cycle after the first cycle in which none
  are.
* ``clear_counters`` in the cycle of a counted event: the counter reads 0
  afterwards, and the event is lost.
* Hits and seeds of the same bunch: a seed is never bound to a bunch before it
  closes, so all of the bunch's hits that are taken are searched for every seed
  that keeps tag order (Ordering).
* A reset during a handshake: see below.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n``
     - 16 ``clk`` cycles (136.16 ns)
     - Clears the core: contexts, seeds held, banks, ROI FIFO, constants and
       counters. ``hit_ready``, ``seed_ready`` and ``roi_valid`` are low
       until it ends. SRAM contents are kept. It never raises ``reg_ack``. A
       request pending at its end is performed then, once.
   * - ``reg_rst_n``
     - 16 ``reg_clk`` cycles (400 ns)
     - Drops ``reg_ack`` and the request. An access that the core has taken is
       completed exactly once, and its result is not reported. Requests are
       taken again from the third ``reg_clk`` edge after it ends. It clears
       ``reg_rdata`` to 0.

Both resets may be asserted at any time and together. The first access after a
reset ends behaves as any other, apart from its time (Register port).

Integration
-----------

* The hit link stalls while seeds lag the hits by two bunches, so the seed link
  must keep up on average.
* Between fills that pause for 31 bunch periods or more, write ``flush`` before
  either link restarts.
* Load ``MEAS_VAR``, ``INIT_COV``, ``N_SIGMA``, ``H_LIMIT_*``, ``DET_FLOOR`` and
  the geometry RAM with ``enable`` at 0, then set ``enable``.
