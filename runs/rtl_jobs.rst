Sign-off's rtl check at four, six and eight jobs
================================================

Three whole sign-off runs at four or six jobs failed the rtl check on inputs
that pass it at eight (run ``close_8``). They read 14,183 registers of the RTL
instead of 14,042 and took the hit buffer's ``read_first`` as one register.
We ran the rtl check alone at each job count to find what it reads
differently.

What ran
--------

The inputs are those of release 1.0 (``c139a01``). A clean checkout of that
commit ran its flow, and we copied its synthesized netlist (``1_2_yosys.v``)
and its placed database as soon as placement had finished. The copies stood in
a results folder of their own, with the database named ``6_final.odb``. The
placed database holds the same registers as the final layout, because scan is
stitched at placement and only tree and repair buffers come later. From the
clean checkout, one run at a time::

    signoff run signoff/drawknife_kf.toml -j 8 -D results=RESULTS --only rtl --out j8
    signoff run signoff/drawknife_kf.toml -j 4 -D results=RESULTS --only rtl --out j4
    signoff run signoff/drawknife_kf.toml -j 6 -D results=RESULTS --only rtl --out j6

The rtl check needed no other check. A flow run and clock-tree trials of other
work were running on the machine at the same time.

Results
-------

.. list-table::
   :header-rows: 1

   * - Jobs
     - Verdict
     - RTL registers proved
     - Macro inputs
     - Compare points on random cycles
     - Check time
     - Wall time
     - Peak memory
   * - 8
     - PASS, 7 of 7 items
     - 14,033 of 14,042
     - 1,402 of 1,402
     - 9 of 43,570
     - 245 s
     - 4 min 10 s
     - 1.94 GB
   * - 4
     - PASS, 7 of 7 items
     - 14,033 of 14,042
     - 1,402 of 1,402
     - 9 of 43,570
     - 219 s
     - 3 min 44 s
     - 1.95 GB
   * - 6
     - PASS, 7 of 7 items
     - 14,033 of 14,042
     - 1,402 of 1,402
     - 9 of 43,570
     - 257 s
     - 4 min 22 s
     - 1.94 GB

Every run gave the same items (the first line is from the run at four jobs)::

    PASS  rtl          7 of 7 items passed, 219 s
    registers pass 14033 of 14042 registers' next states proved equal to the RTL
    clocks pass 14021 of 14021 registers' clocks and edges proved equal to the RTL
    resets pass 14021 of 14021 registers' resets and sets proved equal to the RTL
    macros pass 1402 of 1402 macro inputs proved equal to the RTL
    random pass 0 differences from the RTL in 64 random runs of 20000 cycles

A fourth run at four jobs, made later beside two eight-thread layout builds
(load about 11.5 on 15 cores), also passed, in 224 s.

The rtl check alone does not reproduce the failure. At four, six and eight
jobs it read 14,042 RTL registers and passed. The runs took about one core
each (102% of CPU), so this check made no use of the further jobs.

What the rtl folders hold
-------------------------

The three rtl folders hold the same files. Apart from the output path, their
Yosys scripts, ABC command lines and export scripts are byte for byte the
same, and so are their lists of unproved points (the nine registers of the
square-root units and ``product_shift_out`` of columns 0 to 2). The final ABC inputs
differ only in the date line that ABC writes.

Each folder keeps three readings of the RTL, finished in the same order at
every job count by their file times:

* ``read_verilog-written``: Yosys's own front end, which stops at once on the
  package import of the update engine::

      rtl/kf_update_engine.sv:52: ERROR: syntax error, unexpected TOK_IMPORT

* ``read_slang-written``: the slang front end followed by ``proc -norom``,
  ``opt_expr``, ``opt_clean`` and ``wreduce``, with no register optimization.
  Quick ABC passes (``&fraig -x -C 100``) follow it.
* ``read_slang-optimised``: the slang front end followed by
  ``synth -run coarse:fine`` and ``opt -full``, then the full proof
  (``-C 3000``) and the random runs.

The report gives one set of figures and does not name the reading behind
them. The folders do not say why the check went on from the written reading
to the optimised one.

Reading ``read_first``
----------------------

We ran Yosys on the check's two slang scripts, with only the output path
changed, and counted the flip-flop cells in the JSON that they write. These
counts are ours, not the check's.

.. list-table::
   :header-rows: 1

   * - Reading
     - Flip-flop cells
     - Bits of ``read_first``
     - Bits of ``read_second``
   * - ``read_slang-written``
     - 14,241
     - 8, one cell each
     - 8, one cell each
   * - ``read_slang-optimised``
     - 14,022
     - 8, one cell each
     - 8, one cell each

The check reports 14,042 registers for the reading that it keeps, 20 more
than the flip-flop cells, so its register count is not a plain count of
flip-flops. Neither reading gives 14,183 by our count.

In both readings slang writes one ``$aldff`` for each bit of ``read_first``
(``$driver$read_first[0][0:0]`` to ``$driver$read_first[3][1:1]``), with its
own ``read_here`` on D and ``rst_n`` on the asynchronous load. The bits of
``read_second``, written in the same process, come out the same way. Neither
kept reading therefore takes ``read_first`` as one register. The written
reading keeps 219 flip-flops more than the optimised one. 230 of its
flip-flops share no name with one of the optimised reading (136 bits of
``context_word`` among them), and none of their names is found in the final
netlist.

What stays unknown
------------------

* The failure was seen only in whole runs, and no whole run was made here.
  Its rtl folders are gone, so we could not compare a failing folder with
  these ones. Within the rtl check alone, the job count changes nothing, so the
  cause lies in what a whole run does beside the check (its scheduling, the
  folders it shares with the other checks, or its time budgets), and these
  runs do not exercise that.
* Which reading gave the failing runs' 14,183 registers, and where
  ``read_first`` became one register, is not known. The written reading keeps
  more registers than the optimised one, so a failing run that stopped at the
  written reading would read more than 14,042; this is a reading of the
  figures, not something these runs show.
* We tried no RTL rewrite. The unchanged RTL passes the rtl check alone at four
  and eight jobs, so a pass on a rewrite would show nothing.
* The next step is a whole run at four jobs on these inputs, with its rtl
  folder compared to this one. The comparison should cover which reading
  folders exist, their file times and the register count that the report
  gives.

Whole runs on release 1.1's inputs
----------------------------------

The old whole runs' folders were gone, so the comparison was made on the
layout of ``close_9``. On a clean checkout of ``7e352d0`` with that layout,
two whole runs at eight jobs (``signoff_3`` and ``release_2``) and one at four
jobs were made, one at a time and each with its own folder::

    signoff run signoff/drawknife_kf.toml -j 4 --out build/signoff/j4

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Verdict
     - rtl check
     - RTL registers proved
     - Check time
   * - ``signoff_3``
     - 8
     - SIGNOFF PASS, 30 checks
     - PASS, 7 of 7 items
     - 14,033 of 14,042
     - 1,287 s
   * - ``release_2``
     - 8, ``--release``
     - SIGNOFF PASS, 30 checks
     - PASS, 7 of 7 items
     - 14,033 of 14,042
     - 1,129 s
   * - ``j4``
     - 4
     - SIGNOFF PASS, 30 checks
     - PASS, 7 of 7 items
     - 14,033 of 14,042
     - 2,061 s

In the rtl folders of ``j4`` and ``signoff_3`` the two readings of the RTL
(``read_slang-written`` and ``read_slang-optimised``) ran the same Yosys
scripts apart from the folder names, and their logs, the compare points left
to random cycles and ABC's counterexamples are identical. The miter files
differ in a few bytes near their ends, as they do between the two runs at
eight jobs. The four-job whole run took 35 min against 22 min at eight.

The failure of release 1.0's whole runs at four and six jobs did not appear in
a whole run at four jobs on release 1.1's inputs, which hold the same RTL. The
construct that was read differently there is therefore not found. The RTL was
not changed, and sign-off stays at eight jobs.
