.. ==========================================================================
.. runs.rst: table of layout and sign-off runs
.. ==========================================================================

=====================
Fold Resolver Runs
=====================

1. Runs
=======

Every layout run of the full-size design is listed below. Slack is in ns at
the sign-off corners with extracted parasitics where the stage reached them,
else from the flow's own estimate at the stage named. Overflow is global
routing overflow in tracks before repair on global routes, DRC is the count
of the kit's deck, marked (r) where only the router's own count exists, and
area is the standard-cell area from sign-off. Run 1 used the layout scripts
before their first commit, and run 6 is run 4's layout rebuilt at commit
7f63f07, with sign-off's slack group only. Run 10 is run 8's layout with new
hand-off views and sign-off's timing group only. Runs 11 and 12 are the
release 1.1 ECO on the routed layout of run 9's flow, judged with the ECO's
own configuration; run 11 used sign-off groups only, and its attempts are
listed in its record. Run 15 times the release 1.1 layout at 10.0 ns with
sign-off's parasitics, and its WNS is that layout's. Runs 16 and 17 are the
100 MHz grade, judged with its own configuration at 10.0 ns; run 16's
figures are those of its attempt c, with sign-off's timing group. Run 18
is the release of all three levels, and its row gives the grade. Run 19
surveys the clock activity of the workload on the release 1.1 copy of the
RTL, which release 1.2 shares, without a layout. Run 20 is a trial of
release 1.3 with the SRAM port gates alone, made from uncommitted scripts
and judged by sign-off's power check only, so its slacks are the flow's.
Run 21 is release 1.3, judged with its own configuration at 10.0 ns, and
its overflow was not recorded. Run 22 is the release of all four levels,
and its row gives release 1.3. Run 23 reads release 1.3's tree and rebuilds
it on its own placement at the tree stage, and its slack is the flow's
there. Run 24 is the first layouts of release 1.4 with its tree attempts,
and its row gives attempt d with the flow's slack at the end. Run 25 is
release 1.4, judged with its own configuration at 10.0 ns. Run 26 is the
release of all five levels, and its row gives release 1.4. Run 27 reads
release 1.4's database for the metal-only fix without a layout. Run 28 is
the fix's ECO stage with its mapping attempts, and its row gives attempt g
with the flow's slack (its overflow column is the scratch route's, which
routes the fix's nets alone). Run 29 is release 1.5, judged with its own
configuration at 10.0 ns. Run 30 is the release of all six levels, and its
row gives release 1.5. Run 31 times CI alone before release 1.6. Run 32 is
release 1.6's floorplan study, made from its scripts before their first
commit (45e4084 and f4cdd25), and its row gives arrangement C at global
route before repair, with the final overflow. Run 33 is release 1.6's
layout attempts, and its row gives the layout that was signed off, with the
flow's slack and its final overflow. Run 34 is release 1.6, judged with its
own configuration at 10.0 ns. Run 35 times CI after the change, beside a
sign-off. Run 36 is further attempts at release 1.6's overflow gate, made
from uncommitted changes to commit 5350d44, and its row gives the best one
(v2) with the flow's slack at the end. Run 37 is the release of all seven
levels from two clean checkouts, and its row gives release 1.6. Run 38
times CI of release 1.6 alone. Run 39 is six more attempts at release
1.6's overflow gate, made from uncommitted changes to commit 57100a7, and
its row gives the best one (v2 at placement density 0.65) with the flow's
slack after repair on global routes. Run 40 is all seven levels signed off
in two lanes from one clean checkout, and its row gives release 1.6.
Run 41 is release 1.7's layouts A, B and C, and its row gives layout C
with sign-off's slack group. Run 42 is release 1.7, judged with the compact
level's configuration at 10.0 ns. Run 43 times CI with the shipped RTL's
coverage and mutants.

=====  =======  ==============  ========  ======  ======  ========  =====  ==========  ======================================
Run    Commit   Stage reached   WNS       TNS     Hold    Overflow  DRC    Area (um2)  Record
=====  =======  ==============  ========  ======  ======  ========  =====  ==========  ======================================
1      d0d5321  GDS             +1.002    0       +0.141  19        0 (r)  n/a         `001_first_layout.rst`_
2      f43e49b  sign-off        +1.105    0       +0.126  4         3      470,746     `002_first_signoff.rst`_
3      37452d6  GDS             +1.186    0       +0.126  n/a       0      n/a         `003_npc_antenna.rst`_
4      0032d13  sign-off PASS   +1.073    0       +0.126  14        0      476,615     `004_signoff_pass.rst`_
5      eaad624  antenna ECO     +1.921    0       +0.124  12        0 (r)  n/a         `005_clock_plan.rst`_
6      6ecb516  hand-off views  +1.073    0       +0.126  n/a       n/a    n/a         `006_handoff_views.rst`_
7      25f4dfd  rtl, mutants    n/a       n/a     n/a     n/a       n/a    n/a         `007_equivalence_mutants.rst`_
8      1a67dca  sign-off        +1.435    0       +0.126  30        0      477,103     `008_closure_signoff.rst`_
9      a01d541  release PASS    +1.435    0       +0.126  30        0      477,103     `009_release.rst`_
10     2b8e3b5  hand-off views  +1.435    0       +0.126  n/a       n/a    n/a         `010_shift_views.rst`_
11     a86cadd  ECO, groups     +1.352    0       +0.117  n/a       0 (r)  n/a         `011_eco_counters.rst`_
12     a86cadd  ECO sign-off    +1.352    0       +0.117  n/a       0      481,773     `012_eco_signoff.rst`_
13     771f8c2  mutant proof    n/a       n/a     n/a     n/a       n/a    n/a         `013_mutant_102.rst`_
14     369b5cb  release PASS    +1.352    0       +0.117  n/a       0      481,773     `014_release.rst`_
15     5f9df9f  timing, 10 ns   -0.720    n/a     n/a     n/a       n/a    n/a         `015_grade_plan.rst`_
16     3a62821  grade, timing   +0.502    0       +0.131  19        0 (r)  n/a         `016_grade_layout.rst`_
17     98fbc2e  grade sign-off  +0.502    0       +0.131  19        0      482,268     `017_grade_signoff.rst`_
18     25e87fc  release PASS    +0.502    0       +0.131  19        0      482,268     `018_release.rst`_
19     fc7f038  activity        n/a       n/a     n/a     n/a       n/a    n/a         `019_power_survey.rst`_
20     n/a      GDS, power      +0.152    0       +0.136  n/a       n/a    n/a         `020_macro_gate_trial.rst`_
21     8aad67b  sign-off PASS   +0.184    0       +0.121  n/a       0      469,812     `021_lp_signoff.rst`_
22     4133ec4  release PASS    +0.184    0       +0.121  n/a       0      469,812     `022_release.rst`_
23     67cb2e9  tree stage      +0.085    n/a     n/a     n/a       n/a    n/a         `023_spare_plan.rst`_
24     67cb2e9  GDS, own checks +0.023    0       +0.142  33        0 (r)  n/a         `024_spare_layout.rst`_
25     d7c2ce7  sign-off PASS   +0.152    0       +0.111  33        0      480,866     `025_spare_signoff.rst`_
26     919dec1  release PASS    +0.152    0       +0.111  33        0      480,866     `026_release.rst`_
27     600d709  survey          n/a       n/a     n/a     n/a       n/a    n/a         `027_eco2_survey.rst`_
28     600d709  metal ECO, GDS  +0.020    0       +0.141  0         0 (r)  n/a         `028_eco2_layout.rst`_
29     600d709  sign-off PASS   +0.152    0       +0.110  n/a       0      480,866     `029_eco2_signoff.rst`_
30     8e07d17  release PASS    +0.152    0       +0.110  n/a       0      480,866     `030_release.rst`_
31     0c377e8  CI, 43 steps    n/a       n/a     n/a     n/a       n/a    n/a         `031_ci_alone.rst`_
32     45e4084  global route    -0.163    -0.453  n/a     126       n/a    n/a         `032_floorplan_study.rst`_
33     3f3574b  GDS             +0.070    0       +0.141  380       0 (r)  n/a         `033_compact_layout.rst`_
34     3f3574b  sign-off PASS   +0.268    0       +0.136  380       0      494,434     `034_compact_signoff.rst`_
35     9296e11  CI, 50 steps    n/a       n/a     n/a     n/a       n/a    n/a         `035_ci_lanes.rst`_
36     n/a      GDS, overflow   +0.306    0       +0.150  316       0 (r)  n/a         `036_overflow_attempts.rst`_
37     5350d44  release PASS    +0.268    0       +0.136  380       0      494,434     `037_release.rst`_
38     7586a7e  CI, 50 steps    n/a       n/a     n/a     n/a       n/a    n/a         `038_ci_alone.rst`_
39     n/a      global route    +0.290    n/a     n/a     406       n/a    n/a         `039_overflow_density.rst`_
40     21626ef  release PASS    +0.268    0       +0.136  380       0      494,434     `040_release.rst`_
41     dd411e1  GDS             +0.056    0       +0.109  226       0 (r)  n/a         `041_compact17_layout.rst`_
42     1b32ad5  sign-off PASS   +0.056    0       +0.109  226       0      494,287     `042_compact17_signoff.rst`_
43     a23b245  CI, 56 steps    n/a       n/a     n/a     n/a       n/a    n/a         `043_ci_shipped.rst`_
=====  =======  ==============  ========  ======  ======  ========  =====  ==========  ======================================

.. _001_first_layout.rst: 001_first_layout.rst
.. _002_first_signoff.rst: 002_first_signoff.rst
.. _003_npc_antenna.rst: 003_npc_antenna.rst
.. _004_signoff_pass.rst: 004_signoff_pass.rst
.. _005_clock_plan.rst: 005_clock_plan.rst
.. _006_handoff_views.rst: 006_handoff_views.rst
.. _007_equivalence_mutants.rst: 007_equivalence_mutants.rst
.. _008_closure_signoff.rst: 008_closure_signoff.rst
.. _009_release.rst: 009_release.rst
.. _010_shift_views.rst: 010_shift_views.rst
.. _011_eco_counters.rst: 011_eco_counters.rst
.. _012_eco_signoff.rst: 012_eco_signoff.rst
.. _013_mutant_102.rst: 013_mutant_102.rst
.. _014_release.rst: 014_release.rst
.. _015_grade_plan.rst: 015_grade_plan.rst
.. _016_grade_layout.rst: 016_grade_layout.rst
.. _017_grade_signoff.rst: 017_grade_signoff.rst
.. _018_release.rst: 018_release.rst
.. _019_power_survey.rst: 019_power_survey.rst
.. _020_macro_gate_trial.rst: 020_macro_gate_trial.rst
.. _021_lp_signoff.rst: 021_lp_signoff.rst
.. _022_release.rst: 022_release.rst
.. _023_spare_plan.rst: 023_spare_plan.rst
.. _024_spare_layout.rst: 024_spare_layout.rst
.. _025_spare_signoff.rst: 025_spare_signoff.rst
.. _026_release.rst: 026_release.rst
.. _027_eco2_survey.rst: 027_eco2_survey.rst
.. _028_eco2_layout.rst: 028_eco2_layout.rst
.. _029_eco2_signoff.rst: 029_eco2_signoff.rst
.. _030_release.rst: 030_release.rst
.. _031_ci_alone.rst: 031_ci_alone.rst
.. _032_floorplan_study.rst: 032_floorplan_study.rst
.. _033_compact_layout.rst: 033_compact_layout.rst
.. _034_compact_signoff.rst: 034_compact_signoff.rst
.. _035_ci_lanes.rst: 035_ci_lanes.rst
.. _036_overflow_attempts.rst: 036_overflow_attempts.rst
.. _037_release.rst: 037_release.rst
.. _038_ci_alone.rst: 038_ci_alone.rst
.. _039_overflow_density.rst: 039_overflow_density.rst
.. _040_release.rst: 040_release.rst
.. _041_compact17_layout.rst: 041_compact17_layout.rst
.. _042_compact17_signoff.rst: 042_compact17_signoff.rst
.. _043_ci_shipped.rst: 043_ci_shipped.rst
