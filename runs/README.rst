==============================================================================
Runs of the kdh block
==============================================================================

The table lists every run that decided something. Each has a record in this
folder.

===== ================ ========= ========= ========= ========== ===== ========== ========
Run   Stage reached    WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC   Area (um2) Record
===== ================ ========= ========= ========= ========== ===== ========== ========
001   placement        -118.6    -18,026   --        --         --    121,534    001
002   placement        +40.1     0         --        546 (1)    --    122,869    002
003   route, GDS       -154 (2)  --        +1.6 (2)  459 (3)    0     122,869    003
004   sign-off (4)     -7.9      -52.5     -4.8      735 (3)    0     122,869    004
005   sign-off (4)     -17.3     -140.7    -2.1      1,412 (3)  0     117,574    005
006   sign-off         -12.6     -39.2     met       1,133 (3)  0     117,574    006
007   sign-off (5)     met       0         met       --         0     117,574    007
008   sign-off (6)     met       0         met       --         0     117,574    007
009   sign-off (6)     met       0         met       --         0     117,574    009
010   route, GDS       +5.9 (7)  0         +6.7 (7)  --         0     117,574    009
011   sign-off (8)     met       0         met       --         0     117,574    011
012   route, GDS       +2.5 (7)  0         +7.5 (7)  --         0     117,574    011
013   sign-off (8)     met       0         met       --         0     117,574    011
014   sign-off (6)     +6.3      0         +7.2      --         0     117,574    014
015   sign-off (9)     +6.3      0         +7.2      --         0     117,574    015
016   ECO sign-off (9) +6.3      0         +7.2      --         0     117,574    015
017   proofs           --        --        --        --         --    --         017
018   sign-off (10)    +6.3      0         +7.2      --         0     117,574    018
019   function (11)    --        --        --        --         --    --         018
020   report (12)      +6.3      0         +7.1      --         --    117,574    020
021   sign-off (13)    +15.5     0         +7.2      --         0     117,574    021
022   sign-off (14)    +15.5     0         +7.2      --         0     117,574    022
023   ECO slack (15)   +15.5     0         +7.2      --         0     117,574    023
024   sign-off (16)    +15.5     0         +7.2      --         0     117,574    024
025   report (17)      +15.5     0         +7.2      --         --    117,574    025
026   route, GDS (18)  +3.5      0         +6.9      --         0     117,574    026
027   CI gate (19)     --        --        --        --         --    --         027
028   bench (20)       --        --        --        --         --    --         028
029   sign-off (21)    +8.0      0         +7.8      --         0     117,574    029
030   bench (22)       --        --        --        --         --    --         030
===== ================ ========= ========= ========= ========== ===== ========== ========

Area is the core area. WNS and TNS are setup at SS, hold is the worst at
FF, each from the sign-off timing check where one was run and from the
flow's own report otherwise. (1) From a trial global route outside the flow.
(2) After the clock tree, at placement parasitics. (3) Tracks over the
adjusted global-route capacity, with free tracks on every edge; detailed
routing ended clean. (4) Stopped before the DRC deck. (5) Checks slack,
electrical, clocks, DRC, IR, routing, grid and LVS. (6) Checks slack,
electrical and clocks. (7) The flow's own report. (8) ``make signoff`` from
a clean checkout: the flow and the whole sign-off. (9) The steps of ``make
signoff`` from clean checkouts, the frozen database (015) and the ECO on it
(016). (10) ``make signoff`` from a clean checkout with the release bars,
both databases; the ECO database's setup is +6.4 ps. (11) Bench,
gate-level, coverage and mutant checks of both configurations after a
bench change. (12) The clock tree report on both databases of run 018 with
sign-off's extraction. (13) Trial A9, the best of the clock structure
trials A1 to A10, with sign-off's slack and electrical checks only; the
trials are listed in the record. (14) Release 1.1: ``make signoff`` from a
clean checkout with the release bars, both databases; the ECO database's
setup is +13.6 ps. (15) Trials A to G of the rounding ECO's structure and
repair on run 022's frozen database; the figures are trial G's, with
sign-off's slack check only. (16) Release 1.2: ``make
signoff`` from a clean checkout with the release bars, both databases; the
ECO database's setup is +15.5 ps. (17) The clock tree by segment and the
hold buffers by gate pair on run 024's frozen database, with sign-off's
extraction. (18) Trials of the designed clock tree, from run 024's placed
database; the figures are trial D7's, from the flow's own report. (19) The
gate of the project's own checks in ``make ci`` and ``make signoff``, shown
on planted reports and inputs without a layout. (20) Short simulations of the
RTL with a copy of the bench: streams of small frames at 64 and 32 lanes, and
rows of 320 at 32 lanes. (21) Release 1.3: ``make signoff`` from a clean
checkout with the release bars, both databases, after the reset mend; the
setup is +7.95 ps, and the record lists the layout trials before it. (22)
Short simulations of the RTL with a copy of the bench: streams of small
frames with random and with zero head weights, and frames that give every
keypoint pattern of a frame's last four decisions, at 64 and 32 lanes. Run
014 also holds trial layouts T1 to T5, listed in its record.
