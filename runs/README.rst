..
   =============================================================================
   README.rst
   Table of flow runs and their records
   =============================================================================

################
Topsail-PFC Runs
################

Every flow run that decided something is listed below, with the stage it
reached. Slack is at the slow corner (SS, 0.63 V, 100 C) in func mode with 5%
OCV and the 35 ps setup uncertainty; hold is at the fast corner (FF). T1, T2,
C1 and C2 are placements with ideal clocks. Overflow is the global router's
total. Figures that involve the SRAMs rest on their typical-only abstracts
with a 10% derate and are estimates.

===  ===========  =======  =========  ========  ========  =======  =========  =====  ==========  ===============
Run  Level        Commit   Stage      WNS (ps)  TNS (ps)  Hold     Overflow   DRC    Area (um2)  Record
===  ===========  =======  =========  ========  ========  =======  =========  =====  ==========  ===============
T1   pfc_tile     06248ab  placement  +21.3     0         --       --         --     2,938       Trial placement
T2   pfc_tile     dc67d36  placement  +17.5     0         --       --         --     4,086       Trial placement
C1   pfc_cluster  dc67d36  placement  -28.3     -55.4     --       --         --     7,030       Trial placement
C2   pfc_cluster  5d3a236  placement  -0.02     -0.02     --       --         --     7,133       Trial placement
T3   pfc_tile     6564fcd  tree       -9.8      -44.5     --       --         --     4,691       First full pass
T3   pfc_tile     6564fcd  g. route   -16.7     -43.0     +15      --         --     4,699       First full pass
C3   pfc_cluster  6564fcd  tree       -10.6     -10.6     --       --         --     8,742       First full pass
C3   pfc_cluster  6564fcd  g. route   --        --        --       5,202      --     8,742       First full pass
T4   pfc_tile     8085b6d  routed     -23.1     -89.0     +6.6     --         0      6,903       First full pass
C4A  pfc_cluster  (trial)  placement  +2.2      0         --       3,116      --     8,088       Spine floorplan
C4B  pfc_cluster  (trial)  placement  -33.7     -1,684.5  --       28         --     8,241       Spine floorplan
C4C  pfc_cluster  (trial)  placement  -1.7      -1.7      --       416        --     8,192       Spine floorplan
C4D  pfc_cluster  (trial)  placement  -142.3    -142.3    --       310        --     8,136       Spine floorplan
T5   pfc_tile     d252ced  routed     -12.4     -24.3     +10.6    --         0      4,700       Second full pass
C5   pfc_cluster  d252ced  placement  +2.6      0         --       --         --     8,196       Second full pass
C5   pfc_cluster  d252ced  tree       -179.6    -23,949   --       --         --     8,943       Second full pass
C5   pfc_cluster  06b2ed4  g. route   --        --        --       111        --     8,943       Second full pass
C6   pfc_cluster  632359e  placement  +6.2      0         --       --         --     8,406       Third full pass
C6   pfc_cluster  632359e  tree       -89.2     -783.8    --       --         --     8,862       Third full pass
C6   pfc_cluster  41f7a34  g. route   -1,476.7  -734,444  --       1,982      --     8,862       Third full pass
C7   pfc_cluster  dbb8ae1  placement  -115.6    -115.6    --       --         --     8,483       Third full pass
C7   pfc_cluster  dbb8ae1  tree       -117.1    -160.7    --       --         --     8,915       Third full pass
C7   pfc_cluster  dbb8ae1  g. route   -986.5    -189,407  --       400        --     8,915       Third full pass
C7   pfc_cluster  40fc0b3  routed     -869.3    -264,000  -559.4   --         1,067  8,915       Third full pass
T6   pfc_tile     d0bddef  tree       +7.7      0         --       --         --     4,665       Fourth full pass
T6   pfc_tile     d0bddef  g. route   +0.8      0         --       --         --     4,674       Fourth full pass
T6   pfc_tile     d14f3a0  routed     -1.1      -1.1      +8.2     --         0      4,674       Fourth full pass
C8   pfc_cluster  63f798c  g. route   -964.4    -208,280  --       552        --     8,915       Fourth full pass
C8   pfc_cluster  d14f3a0  routed     -859.9    -171,400  -42.0    --         1,539  8,915       Fourth full pass
T7   pfc_tile     104f7d2  tree       -1.3      -2.0      --       --         --     4,696       Fifth full pass
T7   pfc_tile     104f7d2  g. route   +17.7     0         --       --         --     4,704       Fifth full pass
T7   pfc_tile     203b3ac  routed     +11.1     0         +11.4    --         0      4,704       Fifth full pass
C9T  pfc_cluster  (trial)  g. route   -1,743.3  -1.9e6    --       4,625      --     9,011       Fifth full pass
C9   pfc_cluster  904d2b1  tree       -117.1    -134.7    --       --         --     8,921       Fifth full pass
C9   pfc_cluster  904d2b1  g. route   -960.5    -171,007  --       522        --     8,921       Fifth full pass
C9   pfc_cluster  904d2b1  routed     -1,000.7  -198,100  -18.2    --         1,483  8,921       Fifth full pass
X2   pfc_cluster  (trial)  g. route   -333.1    -104,701  --       510        --     8,921       Sixth full pass
T8   pfc_tile     3296e07  routed     +11.1     0         +11.4    --         0      4,704       Sixth full pass
C10  pfc_cluster  3296e07  tree       -111.9    -117.8    --       --         --     8,944       Sixth full pass
C10  pfc_cluster  3296e07  g. route   -634.9    -163,375  --       590        --     8,944       Sixth full pass
C10  pfc_cluster  3296e07  routed     -668.7    -217,400  -34.5    --         1,877  8,944       Sixth full pass
C11  pfc_cluster  a3dd2bb  g. route   -354.0    -51,936   --       548        --     9,211       Sixth full pass
C11  pfc_cluster  a3dd2bb  routed     -387.1    -75,923   -20.5    --         2,352  9,211       Seventh pass
Y1   pfc_cluster  (trial)  g. route   --        --        --       943        --     --          Seventh pass
Y2   pfc_cluster  08280c6  g. route   -131.9    -2,075    --       143        --     9,162       Seventh pass
Y2   pfc_cluster  08280c6  routed     -226.0    -4,220    -16.0    --         283    9,162       Seventh pass
E2   pfc_cluster  7319b18  ECO        -225.5    -4,552    -9.9     --         232    9,162       Seventh pass
Y3   pfc_cluster  24b2fd2  g. route   -102.2    -688      --       96         --     9,172       Seventh pass
Y5   pfc_cluster  47b763c  placement  -6.8      -6.8      --       --         --     8,517       Seventh pass
Y5   pfc_cluster  47b763c  g. route   -168.3    -4,075    --       70         --     9,147       Seventh pass
Y3   pfc_cluster  24b2fd2  routed     -195.1    -10,560   -14.5    --         249    9,172       Seventh pass
E3   pfc_cluster  47b763c  ECO        -195.0    -11,090   +9.2     --         174    9,172       Seventh pass
Z1   pfc_cluster  (trial)  tree       -131.9    -131.9    +10.0    --         --     --          Seventh pass
Y5   pfc_cluster  47b763c  routed     -190.7    -11,774   -15.7    --         454    9,147       Eighth pass
R2   pfc_cluster  e85320b  placement  -1.6      -1.7      --       --         --     8,417       Eighth pass
R2   pfc_cluster  e85320b  tree       -63.6     -678      +10.0    --         --     8,925       Eighth pass
R2   pfc_cluster  e85320b  g. route   --        --        --       292        --     --          Eighth pass
K1   pfc_cluster  (trial)  tree       -145.4    -459      -0.5     --         --     9,090       Eighth pass
K2   pfc_cluster  (trial)  tree       -111.6    -142      +2.5     --         --     9,103       Eighth pass
R3   pfc_cluster  9cb8f0b  placement  +2.1      0         --       --         --     8,410       Eighth pass
R3   pfc_cluster  9cb8f0b  tree       -17.3     -26       +7.9     --         --     8,968       Eighth pass
R3b  pfc_cluster  248a89a  g. route   -63.5     -1,954    --       0          --     9,093       Eighth pass
R4   pfc_cluster  14c094a  placement  +9.7      0         --       --         --     8,439       Eighth pass
R4   pfc_cluster  14c094a  tree       -10.8     -30       +7.3     --         --     9,055       Eighth pass
R4   pfc_cluster  14c094a  g. route   -112.0    -4,259    --       0          --     9,164       Eighth pass
R4   pfc_cluster  14c094a  routed     -177.4    -17,910   -36.6    --         103    9,164       Eighth pass
E5   pfc_cluster  (trial)  ECO        -633.2    -205,230  -26.4    --         2,296  9,164       Eighth pass
R5   pfc_cluster  14e73d1  placement  +3.4      0         --       --         --     8,447       Ninth pass
R5   pfc_cluster  14e73d1  tree       -127.2    -1,058    +14.8    --         --     9,290       Ninth pass
R5   pfc_cluster  14e73d1  g. route   -317.1    -43,999   --       0          --     9,405       Ninth pass
R6   pfc_cluster  01528b4  tree       -127.1    -1,129    +12.4    --         --     9,159       Ninth pass
R7   pfc_cluster  db9e4bf  placement  +3.6      0         --       --         --     8,473       Ninth pass
R7   pfc_cluster  db9e4bf  tree       -42.4     -68       +14.7    --         --     9,105       Ninth pass
R7   pfc_cluster  db9e4bf  g. route   -8.6      -99       --       0          --     9,230       Ninth pass
R7   pfc_cluster  db9e4bf  routed     --        --        -28.8    --         23     9,230       Ninth pass
E8   pfc_cluster  db9e4bf  ECO        -120.0    -11,210   +1.8     --         20     9,256       Ninth pass
E9   pfc_cluster  58c77f6  ECO        -120.0    -11,210   +1.8     --         20     9,256       Ninth pass
R8   pfc_cluster  82792e7  placement  +5.1      0         --       --         --     8,528       Ninth pass
R8   pfc_cluster  82792e7  tree       -56.1     -180      +8.4     --         --     9,170       Ninth pass
R8   pfc_cluster  82792e7  g. route   -164.7    -1,445    --       93         --     9,294       Ninth pass
R9   pfc_cluster  (trial)  placement  +3.9      0         --       --         --     8,449       Ninth pass
R9   pfc_cluster  (trial)  tree       -40.1     -83       +13.6    --         --     9,085       Ninth pass
R9   pfc_cluster  (trial)  g. route   -133.2    -784      --       37         --     9,215       Ninth pass
R10  pfc_cluster  (trial)  placement  +3.9      0         --       --         --     8,449       Tenth pass
R10  pfc_cluster  (trial)  tree       -41.7     -79       +14.0    --         --     9,090       Tenth pass
R10  pfc_cluster  (trial)  g. route   -104.8    -2,001    --       0          --     9,316       Tenth pass
R12  pfc_cluster  (trial)  tree       -41.7     -59       +13.4    --         --     9,089       Tenth pass
R12  pfc_cluster  (trial)  g. route   -63.7     -225      --       0          --     9,311       Tenth pass
R12  pfc_cluster  (trial)  routed     --        --        --       --         82     9,311       Tenth pass
R13  pfc_cluster  66f9255  placement  +3.6      0         --       --         --     8,472       Tenth pass
R13  pfc_cluster  66f9255  tree       -43.2     -80       +14.7    --         --     9,110       Tenth pass
R13  pfc_cluster  66f9255  g. route   -14.6     -17       --       0          --     9,304       Tenth pass
R13  pfc_cluster  66f9255  routed     -68.3     -1,719    -38.6    --         54     9,304       Tenth pass
E10  pfc_cluster  66f9255  ECO        --        --        --       --         809    --          Tenth pass
D2   pfc_cluster  66f9255  DRC stage  -68.8     -1,708    -5.2     --         50     --          Tenth pass
T9   pfc_tile     8cb1e06  routed     +11.1     0         +9.9     --         0      4,704       Eleventh pass
R14  pfc_cluster  9474941  placement  +0.9      0         --       --         --     8,471       Eleventh pass
R14  pfc_cluster  9474941  tree       -44.2     -350      +9.4     --         --     9,227       Eleventh pass
R14  pfc_cluster  9474941  g. route   -158.4    -891      --       0          --     9,396       Eleventh pass
R14  pfc_cluster  9474941  routed     -71.3     -2,654    -16.9    --         89     9,396       Eleventh pass
E11  pfc_cluster  8d89ec1  ECO        -37.4     -278      +3.6     --         571    --          Eleventh pass
D3   pfc_cluster  8d89ec1  DRC stage  -44.9     -627      +3.6     --         81     --          Eleventh pass
R15  pfc_cluster  68bc43c  placement  +13.3     0         +12.4    --         --     8,471       Twelfth pass
R15  pfc_cluster  68bc43c  tree       -68.3     -417      +9.5     --         --     9,172       Twelfth pass
R15  pfc_cluster  68bc43c  g. route   -105.0    -8,141    -262.4   0          --     9,347       Twelfth pass
R15  pfc_cluster  68bc43c  routed     -69.0     -1,432    -28.2    --         96     9,347       Twelfth pass
T10  pfc_tile     68bc43c  routed     +11.1     0         +9.9     --         0      4,704       Thirteenth pass
R16  pfc_cluster  3295412  placement  +3.0      0         +12.4    --         --     8,452       Thirteenth pass
R16  pfc_cluster  3295412  tree       -56.2     -296      +12.1    --         --     9,081       Thirteenth pass
R16  pfc_cluster  3295412  g. route   -56.5     -148      -115.9   0          --     9,221       Thirteenth pass
R16  pfc_cluster  3295412  routed     -113.4    -3,043    -25.6    --         122    9,221       Thirteenth pass
T11  pfc_tile     69c0ec6  routed     +11.1     0         +9.9     --         0      --          Fourteenth pass
C12  pfc_cluster  69c0ec6  routed     -127.0    --        -22.4    --         170    --          Fourteenth pass
C12  pfc_cluster  69c0ec6  final      -112.2    -1,068    -5.3     --         219    9,331       Fourteenth pass
===  ===========  =======  =========  ========  ========  =======  =========  =====  ==========  ===============

Area is the standard-cell area without macros. T1 has two engines a tile and
T2 three, the count the package now sets. C1 and C2 use the tile views of T2,
C3 those of T3's tree. T3's global-route hold figure is at SS with its
estimated wires. C3's global route is the trial with a flat adjustment of
0.1 that the record describes; the stage's own run did not finish. C4A to
C4D ran the working tree's floorplans before commit 'Cluster floorplan:
program memories at the west end', which holds C4C's; their overflow is
from a trial global route with a flat adjustment of 0.1. T4 is the tile
rebuilt from its tree with the clock balance's net names fixed; its slack is
from the flow's final report with extracted wires (hold at FF, setup at SS;
FF setup +385.8 ps, SS hold +34.6 ps) and its area includes fill and decap.
T5 is T4 after the routed ECO stage; its figures are from the whole sign-off
run (hold at FF; area without fill). C5 is the cluster on T5's views, from
synthesis with the clock gates held during the tree build; its global-route
row is the router's own total before the repair on routed wires. C7's
routed row is the whole sign-off of its final database (route stage of
6992e22, ten detailed-route rounds, ECO repair off at 40fc0b3): TNS is the
check's total of 264 ns over 1,860 endpoints, hold is at FF, DRC is the
router's count.
C6 is the cluster on T5's views with the slew limit, port buffers, ties and
memory clock buffers of commit 632359e; its global-route row is the stage of
commit 41f7a34 (15 overflow rounds, no repair), timed on the router's
estimates. The stage of 632359e left 528 of overflow after 30 rounds and was
stopped in its repair.
C7 is C6's flow with the bank row centred on the die (commit dbb8ae1).
T6 is T5's placement with the leaf balance's register buffers at the leaf
driver's strength (commit d0bddef); its routed row is the whole sign-off of
the route stage's database at d14f3a0 (hold at FF), since its ECO stage did
not finish. C8 is the cluster from synthesis on a frozen copy of T5's views
with the grid, bump pins and clock routing of the fourth pass; its routed
row is the whole sign-off at d14f3a0 of the route stage's database (ECO
stopped), hold at FF (-57.5 ps at SS, -253.1 ps in shift at SS).
T7 is the tile with its scan output buffers added by the scan stage, a 20 ps
setup margin and SLVT cells in the repair on global routes (commit 104f7d2,
whose global-route stage read -6.5 ps before SLVT was allowed); its routed
row is the whole sign-off at 9a7b7f4 of the database that the ECO stage
passed unchanged at 203b3ac (SIGNOFF PASS, hold at FF). C9T is a trial on
C8's scan database with the crossbar FIFO region 30 um wider on its east
side. C9 is the cluster from synthesis on the frozen copy of T5's views,
with the shift balance of the control tree and the core-control scan hops
repaired (commit 904d2b1); its routed row is the whole sign-off of the
route stage's database with its final stage run by hand, as for C8 (hold at
FF; -30.6 ps in shift at FF).
X2 is C9's tree database routed globally with the worst tenth of the nets
first and on low-resistance layers. T8 and C10 are release 1.0: one
``make signoff`` on a clean checkout of 3296e07, the tile from synthesis and
the cluster on T8's views; C10's routed row is its whole sign-off (TNS is
the check's total over 1,475 endpoints, hold the worst of all modes, at FF
in shift). C11 is the global-route stage of a3dd2bb (critical nets first,
repair on the global routes) on C10's tree database; its overflow is that
of the route before the repair, and its detailed route was stopped in its
second round.
C11's routed row is its final stage run by hand on the route stage's
database (flow report, hold at FF). Y1 to Y5 place from the release run's
scan database on T8's views: Y1 with the FIFO registers moved off the
region's walls (its stage was stopped in a hold repair, so only the first
global route's overflow stands); Y2 and Y3 at the named commits, Y3 on Y2's
placement; Y5 at 47b763c, judged at global route only. Overflow is the
first global route's, before the stage's repair. Y2's routed row and E2's
row are ``signoff run --only slack,clocks,electrical,routing`` on their
final databases (not sign-offs; TNS is the check's total, hold the worst of
all modes, at FF in func). E2 is the hold ECO of 7319b18 without its pin
buffers, on Y2's routed database; Y3's routed row and E3's are the same
checks on Y3's final database and on E3's, the ECO of 47b763c on Y3's
routed database. Area is the global-route stage's. Z1 is the tree stage
on Y5's placement with its hold repair moved to a session with FF alone
(4,645 hold buffers against the stage's own 4,944); its slack is before
that repair, its hold after it.
Y5's routed row is its final stage run by hand on the route stage's
database, without the ECO (flow report, hold at FF in func; area the
global-route stage's). R2 to R4 start from synthesis on T8's views at the
named commits, each with the RTL of 26d4c80: R2 with the FIFO registers
placed freely (its global route was stopped in its repair, so only the
overflow stands), R3 with them set in the bank box's margins and the box
blocked during placement, R4 with the ingest pins spread as well. K1 and
K2 are tree stages on Y5's placement, with clusters of 14 within 30 um,
and for K2 buffers for far registers too (a version that also moved
repeaters with one load). R3's global-route stage stopped on GRT-0183; R3b
is R3's tree routed globally without the resistance-aware layer choice.
Every tree row's hold is after the stage's repair. R4's routed row is
``signoff run --only slack,clocks,electrical,routing`` on the route stage's
database, without the ECO (not a sign-off; TNS is the check's total, hold
the worst of all modes, at FF in shift). E5 is the ECO of the working tree
with the slew pass repairing, on R4's routed database; its row is the flow's
final report (hold at FF in func) and the ECO route's count. E6 and E7, the
hold ECO without and with pin-buffer rounds, were stopped in their routing
sessions (E7 by the kernel, for want of memory).
R5 to R7 start from synthesis on T8's views at the named commits (RTL of
26d4c80); R6 is R5's placement with the tree stage of 01528b4 (scan order
by leaf) and was stopped after it. R7's routed row is the ECO's reading of
the route stage's database (func hold at FF, before the repair; setup not
taken) and the router's count after ten rounds. E8 is R7's ECO (hold
passes of db9e4bf, which estimated every net under the extraction); its
row is ``signoff run --only slack`` on its final database (not a sign-off;
TNS is the check's total, hold the worst of all modes and corners, func at
FF), the ECO route's count and the logic cells' area without fillers and
decaps.
R8 is R7's flow with copies of far-shared inverters before repair
(82792e7, taken out again in 58c77f6); it was not routed.
E9 is R7's ECO again with the hold passes of 58c77f6; its database is
identical to E8's, whose figures its row repeats.
R9 is R7's flow (57af1ae) with inverters and buffers moved to the median of
their pins after global placement, a step that was not kept; it was not
routed.
R10 to R13 are the tenth pass's trials (``runs/tenth_pass.rst``); each
reuses R7's stages up to scan. R10 and R12 place as R9 did (its placement
rows stand for R12's). R10's global-route stage failed its clock-route
check and wrote no database. R11 was stopped in its global-route stage and
has no row. R13's routed row is ``signoff run --only slack`` on its routed
database before the ECO (not a sign-off; hold is func at FF, which the ECO
repairs) and the router's count after ten rounds. E10 is R13's hold ECO;
its router ended at 809 violations and its timing was not read. D2 is the
first round of the DRC stage on E10's database, read by ``signoff run
--only slack`` (hold is the worst of all modes, shift at FF) and the
router's count; the stage kept that round.
T9 is the tile built again from synthesis on a new machine
(``runs/eleventh_pass.rst``); it repeats T8 at every stage report, and its
row gives the flow's final report (hold at FF), since its sign-off was not
run again. R14 is the cluster from synthesis on T9's views with the RTL of
9474941; its first tree stage, on the RTL of 31237db, was stopped and has
no row. R14's routed row is ``signoff run --only slack`` on its routed
database before the ECO (TNS is the check's total, hold the worst of all
modes, func at FF) and the router's count after ten rounds. E11 is R14's
ECO (8d89ec1), read the same way, with the count after its route and
antenna round.
D3 is the DRC stage's first round on E11's database, copied by hand as the
stage's output when its second round was stopped, read by ``signoff run
--only slack`` on the final stage's database.
R15 is the cluster from synthesis on the tree-stage views of T10, a tile
built again on a new machine whose detailed route was stopped for time
(``runs/twelfth_pass.rst``); its rows are the stage reports, several
corners in one session, and its hold at the global-route stage was not
traced to a path; its routed row is ``signoff run --only slack`` on its
routed database before any ECO and the router's count after ten rounds.
R16 is the cluster from synthesis on the same tree-stage views with the
RTL of 3295412, the control reset's mend (``runs/thirteenth_pass.rst``);
its rows are read as R15's, and its ECO was stopped in its route
(``runs/thirteenth_pass.rst``, section 5). T10's routed row is the tile's final stage
report (hold at FF), with its detailed route finished in this pass; it
repeats T9.
T11 and C12 are both levels built again by ``make`` at 69c0ec6, whose RTL,
constraints and flow are those of 9f2c768, from synthesis on this machine
(``runs/fourteenth_pass.rst``). T11's row is its final stage's report.
C12's routed row is its ECO's own reading before repair (setup at SS, hold
at FF in func) and the route stage's violation count; its final row is the
final stage's report (several corners in one session), the DRC stage's
kept violation count, and the cell area of ``signoff run --only
placement``.
