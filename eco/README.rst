..
   ==========================================================================
   README.rst : patch set of the final revision
   ==========================================================================

===============================
Bussum-SRCH final revision ECO
===============================

1 Patch set
===========

The final revision is the frozen base with the patches of this folder. Its
RTL, model, testbench and test changes are kept here as patches, so that the
base's sources stay as they were signed off and make rebuilds the base's
layout byte for byte.

Each patch is a unified diff against the base, with paths led by one folder
(``a/rtl/srch_energy.sv``, as ``git diff`` writes them), and is applied with
``patch -p1`` and no fuzz. Patches are applied in the order of their names,
so they are named with a leading number (``10_rtl.patch``,
``20_model.patch``).

2 Patched copy
==============

make copies the design files into build/final/tree, never into the checkout,
and applies the patches there. The table below lists what the copy holds and
what make does with it.

====================== ====================================================
Item                   Treatment
====================== ====================================================
rtl, tb, model, tests  Copied from the checkout, then patched
design.json            Copied and patched, then written again as
                       build/final/design.json (section 3)
tests/cases            Written again by the copy's model/make_cases.py, at
                       13.333 ns and for the 90 MHz grade (NAME_90), when a
                       patch touches model/
====================== ====================================================

The copy is made again when the content of any copied file, any patch or
the rules of this folder changes, as the flow's content hashes do. A hunk
that does not apply stops the build with the patch's name, and
build/final/eco.log lists the patches applied. ``make eco-tree`` makes the
copy alone.

3 Design description
====================

The sign-off command reads every path of a design description from the
project's root, which is the folder it runs in. build/final/design.json is
therefore the copy's description with each file that the copy holds named
inside it (``build/final/tree/rtl/srch.sv``), the specification and the
constraints named at the root, and flow/config_final.mk as the flow's
settings.

The testbench reads its cases from ``tests/cases`` below the folder it runs
in, and the sign-off command runs it from the project's root, where the
checkout's cases lie. The final revision's testbench therefore takes the case
folder from the define ``SRCH_CASES`` (or the plusarg ``+cases=FOLDER/``),
and eco/design.py gives the copy's bench
``SRCH_CASES="build/final/tree/tests/cases/"``, so that the cases that the
patches change or add are the ones read.

Some checks and FIGURE lines of the testbench are kept for the cases of a
given name (workload, backpressure, reset_core and diversity). The final
revision's testbench compares the name of the run with a trailing ``_90``
removed, so that a case made for the 90 MHz grade takes the checks of the
case that it was built from. The copy's description runs the eleven NAME_90
cases and diversity_90, twelve runs in all, which is the sign-off command's
limit. Its throughput figures therefore come from workload_90, and the
antenna-2 figures from diversity_90.

4 Use
=====

The final revision is built and checked by the same targets as the base,
with ``REVISION=final`` (``make final REVISION=final``). Its sign-off
configuration is signoff/srch_final_90.toml, and ``make signoff-final`` runs
the final revision's part of ``make signoff`` on a base that is already
built.
