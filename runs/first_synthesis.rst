First synthesis and the engine count
====================================

The first synthesis of each level (``make synth-lane``, ``make synth-top``,
Yosys with the delay-oriented ABC script, counts without ABC buffers from
``reports/stat_no_buffers.rpt``) gave these figures. The lane was
synthesized alone and flattened, and the top with the lanes as black boxes.

============ ========== ========= ======= ================================
level        RTL        cells     flops   plan
============ ========== ========= ======= ================================
mud_lane     396ede3    55,505    6,642   about 17,000
mud_lane     f35ca7e    54,493    6,324   about 17,000
mud_lane     ada97aa    56,436            about 17,000
mud (top)    23fe2b7    8,968     2,258   about 11,000
block        ada97aa    234,712           about 79,000
============ ========== ========= ======= ================================

The block figure is four lanes at ada97aa and the top at 23fe2b7. The lane grew by about 2,000 cells at ada97aa, where the retiming for placed timing added registers. The sign-off
command's own count (``signoff run signoff/mud_lane.toml --only size``, logic
cells with buffers and ties aside) was 53,505 for the lane at 8ba3976,
against at most 51,000 (1.5 times the planned 34,000 of the lane's limits).

Cause
-----

Most of the lane is multipliers. To keep one user-sample a cycle an engine
needs 16 of them: four pulse taps and two amplitude products in the
regeneration, four each in the rotation and the derotation, four
matched-filter taps and the gain. Per lane the two matched filters take
about 17,100 cells, the four rotators 16,400 and the two regenerators 12,600
(placement run ``mud_lane_place_1``). Trimming widths to their proven ranges
saved about 2,000 cells. The plan's 17,000 a lane is not reachable with this
arithmetic at this throughput.

Engine count
------------

``ENGINES`` stays at 2. The plan takes 3 only if a 2-engine lane comes under
about 14,000 cells, and every extra engine moves the block further from
79,000. The cell count over plan is an open item in ``signoff/pending``,
and the lane outline, which must hold 52% at RTL freeze, grows with it: the
placed lane needs about 2.4 mm2 of core, against the 1.6 mm2 outline used
for these trial runs.
