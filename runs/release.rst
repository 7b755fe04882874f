Release 1.0
===========

Release 1.0 is not made yet: no ``make signoff`` has run to its end with both levels
signed off. This record holds the attempts so far and how the next one runs. Run
``release-1.0a`` was the first attempt and ``release-1.0b`` the second; the run of the
release will be named ``release-1.0``.

Attempt ``release-1.0a`` at 45199e7
-----------------------------------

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

Attempt ``release-1.0b`` at 824147d
-----------------------------------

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
   * - base sign-off ``signoff-release`` (eight jobs), beside the respin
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

* Base sign-off ``signoff-release``: SIGNOFF PASS ``lmm`` with 30 passed (lock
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

The next run
------------

From 5513e3a, ``make signoff`` runs ``scripts/signoff_run.sh`` once the base is routed.
It signs off the base, ``respin_flag`` and ``respin_both`` one session after another,
since two sessions side by side ran out of memory in run ``respin-10``, and builds the
respin beside the base's session and runs each level's own checks beside the next
session. With the flow stages kept, the run takes about 255 min: 78 for the base's
session, 76 for each respin session and about 25 for the own checks of ``respin_both``.
From an empty build folder the flow adds about 200 min, about 7.6 h in all, over the
target of about five hours.

Each own check seen to fail
---------------------------

The five own checks were each run on a good and on a bad input at 9c1634a
(``runs/own_checks.rst``). Their scripts are the same at 5513e3a: ``git diff 9c1634a
5513e3a`` over ``checks.mk``, ``xor.mk``, ``scripts/scan_trace.tcl``,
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

Hand-off views
--------------

``make handoff`` and ``make handoff HANDOFF_VARIANT=respin_both`` ran in the checkout of
``release-1.0b`` at 824147d on that run's databases. Each check passed 31 items and failed
``lib-ss_100C_1v60-routed``, the absolute 0.6 ns window between the model and the
routed block with the sign-off constraints; its scaled form passes. The clock port's
buf_2 and the derates make up the gap (``doc/integration.rst``). The two revisions'
LEF and SDC files are the same bytes.

Open
----

* Spare check: share 5.75% against 3.5%, 61 cells beyond 60 um, after three ways of
  placing the groups (``runs/closure.rst``).
* Hand-off check item ``lib-ss_100C_1v60-routed`` on both revisions (above).
* ``ID`` reads 0x4C4D4D01 in every stepping (design review E11).
* ``make signoff`` from an empty build folder takes about 7.6 h by estimate (above),
  because its three sign-off sessions run one after the other to fit in memory; the
  target was about five.
* Release 1.0 itself: one ``make signoff`` at the release commit that ends with
  SIGNOFF PASS for both levels and every own check passed or listed.

Not run
-------

* ``scripts/signoff_run.sh`` on the real flow: it was run only with a stand-in for
  ``make`` that passes or fails each part, which showed every part running after a
  failed one and the run's exit status 1.
* ``signoff run --release``.
* Hand-off views of ``respin_flag``.
* LVS of the hand-off netlist ``lmm_lvs.v`` and the LEF in a top-level placer.
