Release 1.0
===========

Release 1.0 is commit 62f9b72. Its record is run ``release-1.0``: one ``make signoff``
at that commit, which signed off the base ``lmm`` and both variants of the metal-only
respin as level ``lmm_eco``, one session at a time, and ran the own checks of both
levels, on a base that ``make flow-routes`` had built from nothing just before in the
same clone. The exit status of ``make signoff`` was 0. Two earlier attempts,
``release-1.0a`` and ``release-1.0b``, did not end (below).

The run
-------

An empty clone at ``/work/clean10``, beside the lock folder so that ``lock`` compared
the limits, with ``build`` a link to an empty cache folder and an empty ``HOME``, ran
``make flow-routes`` at 303bff1 from 09:26 to 11:06 UTC on 27 December (100 min, twelve
threads, exit status 0): synthesis, placement, the tree, routing, the repair round and
the routes stage from nothing. The clone was then pulled to 62f9b72, which changes no
stage input (only the sign-off part of the ``Makefile``, ``scripts/signoff_run.sh``
and documents), and ``make signoff`` ran from 11:06:05 with the same ``HOME``. It kept
the four flow stages::

  place: inputs unchanged since .../base/3_place.odb was made, stage kept
  physical: inputs unchanged since .../base/6_final.gds was made, stage kept
  repair: inputs unchanged since .../repair/6_final.gds was made, stage kept
  routes: inputs unchanged since .../final/6_final.gds was made, stage kept

and ran every other part (``scripts/signoff_run.sh``, times in UTC from its log):

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - result
   * - synthesis of the flag's and of both changes' patched RTL
     - 11:06
     - 11:08
     - passed
   * - flag change: 9 gates, routed at attempt 2 (attempt 1 left 2 violations at
       ``spare_g099_nor2`` and ``spare_g244_mux2``), 20 nets spliced, 7 li1 patches on
       5 nets, no new li1, 0 other nets or cells changed, 0 violations on touched nets,
       0 antenna violations; final report and GDS
     - 11:08
     - 11:23
     - passed
   * - base session ``signoff-release``, ``signoff run signoff/lmm.toml -j 8``
     - 11:06
     - 11:34
     - SIGNOFF PASS ``lmm``, 30 passed
   * - base own checks
     - 11:34
     - 11:36
     - scan shift, four-state run and utilization pass; spare check open
   * - clamp change on the flag's database: 27 gates, routed at attempt 2 (attempt 1,
       25 gates, left 2 violations at ``spare_r0_nor4b``), 66 nets spliced, 19 li1
       patches on 16 nets, no new li1, 0 other nets or cells changed, 0 violations on
       touched nets, 0 antenna violations; final report and GDS
     - 11:34
     - 11:53
     - passed
   * - ``respin_flag`` session ``signoff-release-flag``, ``signoff run
       signoff/lmm_eco.toml -D variant=flag -j 8``
     - 11:34
     - 12:04
     - SIGNOFF PASS ``lmm_eco``, 31 passed
   * - ``respin_flag`` own checks
     - 12:04
     - 12:12
     - layer XOR, scan shift and four-state run pass
   * - ``respin_both`` session ``signoff-release-both``, ``-D variant=both``
     - 12:04
     - 12:35
     - SIGNOFF PASS ``lmm_eco``, 31 passed
   * - ``respin_both`` own checks
     - 12:35
     - 12:46
     - layer XOR, scan shift and four-state run pass

``make signoff exit status 0 after 99 min 36 s, ended Sun Dec 27 12:45:41 UTC 2026``.
The spare check's miss is listed in ``signoff/pending``, so ``scripts/own_check.sh``
reports it as OPEN and it does not fail the run. From an empty build folder the whole
run therefore takes about 200 min (100 for the flow, 100 for the rest), within the
target of about five hours. The routed base has the figures of ``clean-10`` (below);
the spare cells that the two changes took equal those of run ``respin-10``: the used
lines of the map of ``respin_both`` equal ``runs/respin10_spares.txt`` line for line.

Verdicts and figures
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lmm``
     - ``lmm_eco``, ``respin_flag``
     - ``lmm_eco``, ``respin_both``
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - setup at ss_100C_1v60, ``func`` / ``shift`` (ns)
     - +0.369 / +0.137
     - +0.369 / +0.136
     - +0.095 / +0.136
   * - hold at ff_n40C_1v95 (ns)
     - +0.051
     - +0.052
     - +0.052
   * - worst slew and capacitance at ss_100C_1v60
     - 1.432 ns (limit 1.484), 24.99 fF (limit 27.56)
     - the same
     - the same
   * - cells added, removed, resized, moved; nets rerouted (``frozen``)
     - not applicable
     - 0, 0, 0, 0; 21
     - 0, 0, 0, 0; 88
   * - power (estimate); IR drop on VDD and VSS
     - 127.44 mW; 5.58 mV (0.31%), 5.48 mV (0.30%)
     - 127.42 mW; the same drop
     - 127.42 mW; the same drop
   * - port skew, clock-pin slew
     - 0.357 ns, 132.7 ps
     - 0.357 ns, 132.7 ps
     - 0.357 ns, 132.7 ps
   * - mutants; coverage of lines and branches
     - 26 of 30, 17 of 20; 97.97%, 95.50%
     - 26 of 30, 17 of 20; 97.97%, 95.51%
     - 26 of 30, 17 of 20; 97.97%, 95.33%
   * - cells of the synthesis that ``size`` and ``equiv`` read
     - 75,736
     - 75,786 (patched RTL)
     - 75,814 (patched RTL)

``rebuilt`` (no committed view is compared), ``levels`` (no hardened block) and
``faults`` (no ``[[fault]]`` is listed) are not applicable in all three sessions, and
``frozen`` on the base, which freezes nothing. The excerpts are
``runs/signoff_release.txt``, ``runs/signoff_release_flag.txt`` and
``runs/signoff_release_both.txt``; the XOR tables are ``runs/release_flag_xor.txt``
and ``runs/release_both_xor.txt``. SRAM timing and power rest on the macros'
typical-only models and are estimates.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - ``lmm``
     - ``respin_flag``
     - ``respin_both``
   * - scan shift (``make scan-shift``)
     - passes: 0 of 20 chains miss, 852 shift cycles
     - passes, the same
     - passes, the same
   * - four-state run (``make xcheck``)
     - passes: 0 unknown values on control outputs at 3,120 edges
     - passes, the same (patched RTL)
     - passes, the same (patched RTL)
   * - utilization (``make utilization``)
     - passes: 47.4% cells and macros over the core (planned 45 +- 3)
     - not run (placement is frozen)
     - not run (placement is frozen)
   * - spare check (``make spare-check``)
     - misses, open: 5.75% of cell area in 505 groups (bar 3.5), 61 of 82,486 logic
       cells beyond 60 um, farthest 208.2 um (``rsttree_0_88``)
     - not run (no cell changes)
     - not run (no cell changes)
   * - layer XOR against the base (``make layer-xor``)
     - not applicable
     - passes: li1 and every layer that must stay are the same; mcon, met1 to met4
       and via to via3 differ
     - passes the same way

Each own check seen to fail
---------------------------

The five own checks were each run on a good and on a bad input at 9c1634a
(``runs/own_checks.rst``). Their scripts are the same at 62f9b72: ``git diff 9c1634a
62f9b72`` over ``checks.mk``, ``xor.mk``, ``scripts/scan_trace.tcl``,
``scripts/spare_check.tcl``, ``scripts/utilization.tcl``, ``scripts/layer_xor.py``,
``scripts/own_check.sh``, ``tb/lmm_scan_tb.v`` and ``tb/lmm_xcheck.v`` is empty.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - failing line
   * - scan shift
     - the SCD pin of one flop of chain 3 tied low, and in a second copy its SCE pin
     - ``chain  3 MISS ...`` and ``scan-shift: 1 of 20 chains miss``
   * - four-state run
     - the reset assignment of ``ctl_run`` removed from a copy of the RTL
     - ``xcheck: 5028 unknown values on control outputs at 3120 edges checked``
   * - spare check
     - the eight cells of group ``g030`` removed (it misses on the good input too)
     - 407 logic cells beyond 60 um against 65 on the good input
   * - utilization
     - 3,000 unconnected buf_16 cells added
     - ``utilization: MISS, 48.9% cells and macros over the core``
   * - layer XOR
     - one nand2_1 of the base's GDS moved by one site; and the li1 pads of
       ``respin-9``'s flag, which overhung three pins by 0.00085 um2 each
     - ``layer-xor: MISS 18 layers that must stay differ``; ``layer-xor: MISS 1 layers
       that must stay differ: 67/20 li1.drawing`` (``runs/respin9_flag_xor.txt``)

No ``[[fault]]`` entry stands in the sign-off configurations, so ``faults`` is not
applicable in their sign-offs.

Earlier attempt ``release-1.0a`` at 45199e7
-------------------------------------------

An empty clone at ``/work/clean10``, beside the lock folder so that ``lock`` compared
the limits, ran ``HOME=<empty folder> make signoff`` at twelve threads from 05:33 UTC on
26 December's base: its ``build`` was a link to the cache folder of run ``clean-10``,
and the four flow stages were kept because the content of their inputs was the same.
Its base sign-off gave SIGNOFF PASS with 30 passed, and its flag change and GDS were
built. The GDS merge of ``respin_both`` then failed: ``make signoff`` ran the base's
sign-off and the respin build under ``-j2``, and when the base's sign-off ended, its
job slot let the stock flow run the final report and the GDS merge of
``variant-finish`` side by side, so the merge read ``6_final.def`` before the report
had written it::

  ERROR: RuntimeError: Unable to open file: .../respin_both//6_final.def (errno=2) in Layout.read

The flag's merge had run after its report, because no slot was free then. The run was
stopped at 07:15 as its flag sign-off started, and 824147d makes ``variant-finish`` run
the report and then the merge. Had an older ``6_final.def`` stood in the folder, the
merge would have streamed it without an error.

Earlier attempt ``release-1.0b`` at 824147d
-------------------------------------------

The same clone, pulled to 824147d, ran ``make signoff`` in the same way from 07:16 UTC.
The four flow stages were kept, and the log said so for each::

  place: inputs unchanged since .../base/3_place.odb was made, stage kept
  physical: inputs unchanged since .../base/6_final.gds was made, stage kept
  repair: inputs unchanged since .../repair/6_final.gds was made, stage kept
  routes: inputs unchanged since .../final/6_final.gds was made, stage kept

From 8429bdd to 824147d no file under ``rtl``, ``constraints`` or ``signoff`` changed,
and under ``flow`` and ``scripts`` only the respin's scripts did.

.. list-table::
   :header-rows: 1

   * - part
     - UTC
   * - synthesis of the two patched RTLs
     - 07:16 to 07:26
   * - flag change routed (second attempt), its report and GDS
     - 07:26 to 08:07
   * - base sign-off (eight jobs), beside the respin
     - 07:16 to 08:29
   * - base own checks
     - 08:29 to 08:34
   * - clamp change routed (second attempt), its report and GDS
     - 08:07 to 08:53
   * - ``respin_flag`` sign-off
     - from 08:53, cut off

The machine was replaced at about 09:20 during the flag's sign-off session, which ended
the run. Its build folder, reports and logs went with the machine; the figures below
were read from the base's ``report.json`` and from the run's log before then, and no
excerpt of them is kept.

* Base sign-off: SIGNOFF PASS ``lmm`` with 30 passed (lock
  compared); setup +0.369 ns (``func``) and +0.137 ns (``shift``) at ss_100C_1v60, hold
  +0.051 ns at ff_n40C_1v95, 127.44 mW (estimate), IR drop 5.58 mV (0.31%) on VDD and
  5.48 mV (0.30%) on VSS, port skew 0.357 ns, clock-pin slew 132.7 ps, mutants 26 of
  30 and 17 of 20, 97.97% of lines and 95.50% of branches, worst slew 1.432 ns against
  1.484 and worst capacitance 24.99 fF against 27.56. These equal the figures of
  ``signoff-clean10``.
* Base own checks: scan shift passes (0 of 20 chains miss, 852 shift cycles), the
  four-state run passes (0 unknown values on control outputs at 3,120 edges),
  utilization passes (47.4%), and the spare check misses and stays open (5.75% in 505
  groups, 61 of 82,486 logic cells beyond 60 um, farthest 208.2 um, ``rsttree_0_88``).
* Respin: the flag routed at its second attempt (20 nets spliced, 7 li1 patches, 0
  other nets or cells changed), and the clamp at its second attempt with
  ``spare_r0_nor4b`` barred (66 nets, 19 li1 patches). The spare cells used equal those
  of run ``respin-10``: the used lines of the map of ``respin_both`` equal
  ``runs/respin10_spares.txt`` line for line, in another order.
* Outside ``make signoff``, ``make clock-arrivals`` (run from d345375, whose extraction
  and comparison scripts are those of 824147d) compared the clock arrival at each of
  the 10,558 register and SRAM clock pins of the flag variant with the base: 3.12 ps at
  ss_100C_1v60 and 0.88 ps at ff_n40C_1v95, against a tolerance of 5 ps. The
  comparison of ``respin_both`` had not ended when the machine was replaced.

Clock arrivals
--------------

After the run, ``make extract`` of ``final``, ``respin_flag`` and ``respin_both`` and
``make clock-arrivals`` for each variant compared the clock arrival at each of the
10,558 register and SRAM clock pins with the base's: ``respin_flag`` 3.12 ps at
ss_100C_1v60 and 0.88 ps at ff_n40C_1v95, ``respin_both`` 4.17 ps and 1.03 ps, each
``ok`` against the tolerance of 5 ps (the same as in run ``respin-10``).

Release bars
------------

After the run, in the same checkout and on the same databases, ``signoff run
signoff/lmm.toml --release -j 8`` gave SIGNOFF PASS ``lmm`` with 30 passed (37 min),
and ``signoff run signoff/lmm_eco.toml -D variant=both --release -j 8`` SIGNOFF PASS
``lmm_eco`` with 31 passed (37 min). ``-D variant=flag --release`` gave SIGNOFF PASS ``lmm_eco`` with 31 passed
(31 min). The sessions ran one at a time.

Hand-off views
--------------

After ``make signoff``, ``make handoff`` and ``make handoff HANDOFF_VARIANT=respin_both``
ran in the same checkout on the run's databases (13 min each, exit status 2 each from
the one failed item). Each check passed 31 items and failed
``lib-ss_100C_1v60-routed``, the absolute 0.6 ns window between the model and the
routed block with the sign-off constraints (hold of ``cnv_volt_valid`` 2.902 ns routed
against 1.973 in the model); its scaled form passes. The clock port's buf_2 and the
derates make up the gap (``doc/integration.rst``). The two revisions' LEF and SDC files are the same bytes.

Open
----

* Spare check: share 5.75% against 3.5%, 61 cells beyond 60 um, after three ways of
  placing the groups (``runs/closure.rst``); listed in ``signoff/pending``.
* Hand-off check item ``lib-ss_100C_1v60-routed`` on both revisions (above), a
  listed miss with its cause.
* ``ID`` reads 0x4C4D4D01 in every stepping (design review E11).

Not run
-------

* ``make signoff`` in one piece from an empty build folder at 62f9b72: the flow ran
  as ``make flow-routes`` at 303bff1 just before it, in the same clone, and ``make
  signoff`` kept its stages (above). The two commits differ in no stage input.
* Hand-off views of ``respin_flag``.
* LVS of the hand-off netlist ``lmm_lvs.v`` and the LEF in a top-level placer.
* The failure path of ``scripts/signoff_run.sh`` on the real flow: it was seen only
  with a stand-in for ``make`` that fails one part, which showed every later part
  running and the exit status 1.
