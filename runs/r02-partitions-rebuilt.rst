========================================
r02: both partitions rebuilt from empty
========================================

Both partitions were built again from synthesis to GDS and their timing
views in an empty build folder, on three layout threads, and each was given
a whole sign-off run. The partition RTL was that of commit 5263334, as in
r01, and the flow that of commit 9921b69.

Every figure that r01 records came out the same, so the flow repeats exactly
at a fixed thread count. The table compares the two runs.

==================================  ==============  ==============  ==============  ==============
Figure                              cbank, r01      cbank, r02      flist, r01      flist, r02
==================================  ==============  ==============  ==============  ==============
setup WNS, SS, func (ps)            +81.7           +81.7           +86.8           +86.8
hold WNS, FF (ps)                   +9.7            +9.7            +9.5            +9.5
placed cells                        19,682          19,682          22,813          22,813
utilization                         45.8%           45.8%           44.1%           44.1%
clock skew, SS, own script (ps)     28.1            28.1            37.9            37.9
clock skew, SS, sign-off (ps)       not recorded    27.4            not recorded    36.9
static IR drop                      0.46%           0.46%           0.42%           0.42%
power at TT, workload (mW)          41.6            41.6            73.4            73.4
sign-off verdict                    PASS            PASS            PASS            PASS
==================================  ==============  ==============  ==============  ==============

Sign-off's skew figure leaves out the macros' clock pins, which the
project's script reports against the register mean.

Each run took about 25 minutes with the two side by side. Both passed every
check, the mutants check included, but the drawn mutants left survivors: four
in the count bank and one in the free list. They are listed in the README
with what was done about them.
