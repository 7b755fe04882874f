Own checks on bad inputs
========================

The block has five own checks besides the sign-off command: ``scan-shift``,
``xcheck``, ``spare-check`` and ``utilization`` in ``checks.mk``, and ``layer-xor`` in
``xor.mk``. Each was run once on a good input and once on a copy of it that was made
wrong on purpose, with the scripts and testbenches of commit 9c1634a. The good input is
the final database of run clean-5 (variant ``final``), its GDS for the layer XOR, and
the frozen RTL for the four-state run. Every copy was made in a scratch folder under
``build``. The database copies were written with OpenROAD's ``write_db`` and the GDS
copy with KLayout's Python module.

Results
-------

Every check passed on its good input and failed on its bad one, except
``spare-check``, which already misses on the final database of run clean-5 (its row
stands in ``signoff/pending``). On the bad copy it reports the cells of the removed
group as well. Report lines are shortened, and the database path that ends some of
them is left out.

.. list-table::
   :header-rows: 1

   * - check
     - good input and result
     - bad input and how it was made
     - failing line
   * - ``scan-shift``
     - final database of run clean-5, passes: ``scan-shift: 0 of 20 chains miss, 852
       shift cycles``, all 20 chains traced
     - copy in which the SCD pin of ``u_assembler/held_thr[86]$_DFFE_PP_``
       (sedfxbp_1, the 275th flop of chain 3) is moved from ``u_assembler/held_ind[85]``
       to the LO output of an added conb_1
     - ``chain  3 MISS forks or stops after 274 cells (0 scan loads on
       u_assembler/held_ind\[85\])`` from the trace, then ``chain  3 MISS not traced,
       shifts with delay -1`` and ``scan-shift: 1 of 20 chains miss`` from the
       simulation
   * - ``scan-shift``, second copy
     - as above
     - copy in which the SCE pin of the same flop is moved from the scan enable tree
       (``scantree_0_169_net``) to the LO output of an added conb_1, so that the trace
       still passes
     - ``chain  3 MISS traced 551, 237 of 301 bits differ, shifts with delay -1`` and
       ``scan-shift: 1 of 20 chains miss``, with ``scan-trace: 0 of 20 chains not
       traced``
   * - ``xcheck``
     - RTL of ``rtl/``, passes: ``xcheck: 0 unknown values on control outputs at 3120
       edges checked``
     - copy of ``rtl/`` with the reset assignment of ``ctl_run`` removed in
       ``lmm_regs.v`` (the register keeps its asynchronous reset pin but is never
       cleared, and no write reaches it in the run)
     - ``xcheck: 5028 unknown values on control outputs at 3120 edges checked``, first
       ``unknown mech_state_ready = x at 66000 ps`` and ``unknown cnv_volt_ready = x
       at 66000 ps``
   * - ``spare-check``
     - final database of run clean-5, misses: ``spare-check: MISS, 65 of 82495 logic
       cells beyond 60 um of a group centre (farthest 209.2 um, rsttree_0_88), 505
       groups, share 5.74%``
     - copy with the eight cells of group ``g030`` removed, the group that alone
       covers the most logic cells (342, centre at (1284.4, 762.3))
     - ``spare-check: MISS, 407 of 82495 logic cells beyond 60 um of a group centre
       (farthest 209.2 um, rsttree_0_88), 504 groups, share 5.73%``, and 342 new lines
       such as ``beyond 60 um: u_assembler/_19213_ 83.8 um from a group, at (1285.9,
       757.5)``
   * - ``utilization``
     - final database of run clean-5, passes: ``utilization: ok, 47.4% cells and
       macros over the core (planned 45 +- 3)``
     - copy with 3,000 unconnected buf_16 cells added (27.5 um2 each, 82,582 um2 in
       all)
     - ``MISS 48.9% lies outside 45% +- 3`` and ``utilization: MISS, 48.9% cells and
       macros over the core (planned 45 +- 3), 27.0% cells over the core less macros
       with halos, 1 misses``
   * - ``layer-xor``
     - GDS of run clean-5 against itself, passes: ``layer-xor: ok, no layer differs``
       (52 layer/datatype pairs)
     - copy of the GDS with one sky130_fd_sc_hd__nand2_1 instance of the top cell moved
       one site (0.46 um) to the right, from (1368.50, 875.84) to (1368.96, 875.84)
     - ``layer-xor: MISS 18 layers that must stay differ: 64/5 nwell.label, ...,
       236/0 boundary``, for example ``layer-xor: MISS 65/20 diff.drawing differs by
       1.204500 um2 and 0 labels, in tiles (1245,745;1495,995)``

All bad runs ended with a non-zero exit status from make (``Error 1`` in the recipe,
make exits 2). In the layer XOR the shifted cell also changed met1.label and met1.pin,
which the table of that run lists as ``differs, allowed``. Both layer XOR runs took
about 20 minutes on two threads (1,208 s and 1,282 s, peak memory 1.6 GB), within the
target's time-out of 3,600 s. The scan shift took about 3.5 minutes, the spare check 23 s,
the utilization check 14 s and the four-state run 1 s.

Commands
--------

``CLEAN5`` stands for the build folder of run clean-5. Every make command was run from
the repository root, with the check's output folder and ``BUILD_DIR`` in the scratch
folder, so that nothing under ``build/checks`` or ``build/flow`` was read or written.

::

  OUT=$PWD/build/own_checks
  COMMON="BUILD_DIR=$OUT/build FLOW_WORK=$CLEAN5/flow VIEWS_DIR=$CLEAN5/views"
  GDS=$CLEAN5/flow/results/sky130hd/lmm/final/6_final.gds

  # good inputs
  make scan-shift $COMMON CHECKS_DIR=$OUT/good
  make xcheck $COMMON CHECKS_DIR=$OUT/good
  make spare-check $COMMON CHECKS_DIR=$OUT/good
  make utilization $COMMON CHECKS_DIR=$OUT/good
  make layer-xor $COMMON XOR_DIR=$OUT/xor_good XOR_THREADS=2 XOR_BASE=$GDS XOR_RESPIN=$GDS

  # bad inputs
  make scan-shift $COMMON CHECKS_DIR=$OUT/scan_bad SCAN_ODB=$OUT/mutants/scan_scd.odb SCAN_DIR=$OUT/scan_bad/scd
  make scan-shift $COMMON CHECKS_DIR=$OUT/scan_bad SCAN_ODB=$OUT/mutants/scan_sce.odb SCAN_DIR=$OUT/scan_bad/sce
  make xcheck $COMMON CHECKS_DIR=$OUT/xcheck_bad XCHECK_DIR=$OUT/xcheck_bad/xcheck \
    VERILOG_FILES="$(ls $OUT/xcheck_bad/rtl/*.v | tr '\n' ' ')"
  make spare-check $COMMON CHECKS_DIR=$OUT/spare_bad SPARE_ODB=$OUT/mutants/spare.odb
  make utilization $COMMON CHECKS_DIR=$OUT/utilization_bad UTILIZATION_ODB=$OUT/mutants/utilization.odb
  make layer-xor $COMMON XOR_DIR=$OUT/xor_bad XOR_THREADS=2 XOR_BASE=$GDS \
    XOR_RESPIN=$OUT/xor_bad/6_final_shifted.gds

The bad databases came from one OpenROAD script that reads the final database, makes
one change (``odb::dbInst_destroy`` after clearing dont-touch, ``odb::dbInst_create``,
or ``disconnect`` and ``connect`` of one pin to the LO net of a new conb_1) and writes
the copy. The group to remove was chosen by counting, for every group, the logic cells
that have no other group centre within 60 um. These scripts stayed in the scratch
folder and are not part of the repository.

Not run
-------

``spare-check`` was not seen to pass, because no database of the block has met its
share bar. Its share limit was not tried apart from its coverage limit, since the
final database misses both.

``utilization`` was tried above its band only. The low side, the six-vertex outline
and the macro count were not tried.

``scan-shift`` was tried with one chain cut and with one flop out of shift mode. A
chain on a mixed or wrong clock and a wrong inversion count were not tried.

``xcheck`` was tried with one control register left unknown. An unknown data output
while its valid is asserted was not tried.

``layer-xor`` was not run on a copy that changes only the metal stack of a respin,
which must pass with ``differs, allowed``, nor on an unreadable file or an undeclared
layer, which must fail. In the bad run, two MISS lines name the tile as
``(0,0;0,0)`` instead of the tile of the change (``67/16 li1.pin`` and ``78/44
hvtp.drawing``). The verdict is not affected, but the location in those lines cannot
be used.
