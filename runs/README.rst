Runs
====

Each row is a run that reached the stage named, on the commit given in its record. Slack is in ps,
setup at SS and hold at FF unless the row says otherwise; area is the cell area without macros.
Every figure comes from the logs and reports of the run it names; the records below give the
paths, causes and fixes.

============================== ============ ============== ========= ========= ========= ====================== ============ ==========================
Run                            Level        Stage reached  WNS       TNS       Hold      Overflow               DRC markers  Area (um2)
============================== ============ ============== ========= ========= ========= ====================== ============ ==========================
first synthesis                zcull_slice  synthesis      -5.7      -9.9      --        --                     --           1,751.6
first synthesis                zcull        synthesis      -202.8    -29,417   --        --                     --           2,832
slice placement                zcull_slice  placement      +40.5     0         +16 (SS)  --                     --           2,025.8
slice routes 1 to 3            zcull_slice  detail route   --        --        --        555 nets               9 to 155     --
                                                                                         at a mouth (stalled)
slice route 4                  zcull_slice  final          +18.7     0         +7.7      0                      0            2,157.8
slice sign-off 1               zcull_slice  sign-off       +26.9     0         +7.8      0                      0            2,157.8
top placement                  zcull        placement      +60.0     0         -5.2      69 (trial)             --           --
top route                      zcull        final          +20.4     0         +7.3      0                      0            4,209.0
top sign-off 1                 zcull        sign-off       +27.3     0         +6.9      0                      0            4,209.0
flat timing 1                  both         final          +20.9     0         +6.7      --                     --           --
slice sign-off 2               zcull_slice  sign-off       +26.9     0         +7.8      0                      0            2,157.8
top sign-off 2                 zcull        sign-off       +21.3     0         +7.2      0                      0            4,270.2
top grid, global route         zcull        global route   +30.7     0         +7.2      37 edges               --           --
                                                                                         (free tracks)
top grid route                 zcull        final          +33.1     0         +7.4      0                      0            4,381.5
slice sign-off 3               zcull_slice  sign-off       +26.9     0         +7.8      0                      0            2,157.8
top sign-off 3                 zcull        sign-off       +50.5     0         +5.6      0                      0            4,381.5
flat timing 3                  both         final          +26.0     0         +5.6      --                     --           --
release, slice sign-off        zcull_slice  sign-off       +26.9     0         +7.8      0                      0            2,157.8
release, top sign-off          zcull        sign-off       +50.5     0         +5.6      0                      0            4,381.5
release, flat timing           both         final          +26.0     0         +5.6      --                     --           --
ECO of the core reset          zcull        ECO stage      +106.9    0         +28.6     0                      0            4,382.1
                                            changed paths
ECO sign-off                   zcull (ECO)  sign-off       +50.5     0         +5.6      0                      0            4,382.1
release 1.1, slice sign-off    zcull_slice  sign-off       +26.9     0         +7.8      0                      0            2,157.8
release 1.1, top sign-off      zcull (ECO)  sign-off       +50.5     0         +5.6      0                      0            4,382.1
release 1.1, flat timing       both         final          +26.0     0         +5.6      --                     --           --
ECO stage, slowed path         zcull        ECO stage      -51.9     --        +92.8     0                      0            --
                                            changed paths
ECO stage, slowed path         zcull        ECO stage      +1.8      0         +66.5     0                      0            --
repaired                                    changed paths
release 1.2, spine 0.55        zcull        global route   +30.4     0         +5.6      11 edges               --           --
                                                                                         (free tracks)
release 1.2, spine 0.65        zcull        placement      -110.4    -11,203   --        failed at the tree's   --           --
                                                                                         global route
release 1.2, spine 0.58        zcull        detail route   +55.4     0         +5.2      43 edges at global     0            --
                                                                                         route (free tracks)
release 1.2, slice route       zcull_slice  final          +29.0     0         +10.4     0                      0            1,891.2
release 1.2, top route         zcull        final          +7.0      0         -0.1      0                      0            4,144.9
1.2 build, slice sign-off      zcull_slice  sign-off       +41.7     0         +10.1     0                      0            1,891.2
1.2 build, top sign-off        zcull        sign-off       +8.2      0         +2.1      0                      0            4,144.9
1.2 build, flat timing         both         final          +12.3     0         +2.1      --                     --           --
release 1.2, slice sign-off    zcull_slice  sign-off       +41.7     0         +10.1     0                      0            1,891.2
release 1.2, top sign-off      zcull        sign-off       +8.2      0         +2.1      0                      0            4,144.9
release 1.2, flat timing       both         final          +12.3     0         +2.1      --                     --           --
ECO stage on release 1.2,      zcull        ECO stage      -39.3     --        +85.8     0                      0            --
slowed path                                 changed paths
ECO stage on release 1.2,      zcull        ECO stage      +9.5      0         +59.0     0                      0            --
repaired                                    changed paths
1.2 RTL at 833.3 ps, slice     zcull_slice  global route   +20.5     0         +10.5     0                      --           --
1.2 RTL at 833.3 ps, top       zcull        detail route   -0.2      -0.2      +4.6      0                      0            --
request slice 1, push reg.     zcull        detail route   +40.1     0         +5.9      0                      0            --
budgets 1, slice               zcull_slice  detail route   -11.7     -11.7     +6.2      0                      0            --
budgets 2, slice               zcull_slice  final          +8.0      0         +6.2      0                      0            1,887.9
budgets 2, top                 zcull        final          +5.1      0         -0.4      0                      0            --
budgets 2, top sign-off        zcull        sign-off       +23.1     0         -1.5      0                      0            --
(slack only)
request slice 2, hold 10 ps    zcull        final          -2.0      -2.0      +7.2      0                      0            4,457.0
1.3 build, slice sign-off      zcull_slice  sign-off       +22.6     0         +8.1      0                      0            1,887.9
1.3 build, top sign-off        zcull        sign-off       +19.4     0         +8.8      0                      0            4,457.0
1.3 build, flat timing         both         final          +16.2     0         +9.7      --                     --           --
release 1.2 rebuilt            both         sign-off       +41.7,    0         +10.1,    0                      0            1,891.2,
                                                           +8.2                +2.1                                          4,144.9
release 1.3, slice sign-off    zcull_slice  sign-off       +22.6     0         +8.1      0                      0            1,887.9
release 1.3, top sign-off      zcull        sign-off       +19.4     0         +8.8      0                      0            4,457.0
release 1.3, flat timing       both         final          +16.2     0         +9.7      --                     --           --
spares, first top              zcull        global route   --        --        --        146% near (122, 65),   --           --
                                                                                         stopped
budgets and spares, top        zcull        final          +13.7     0         +10.4     0                      0            --
1.4 build, slice route         zcull_slice  final          +22.9     0         +9.7      0                      0            1,892.7
1.4 build, top route           zcull        final          +9.6      0         +10.9     0                      0            4,296.6
1.4 build, slice sign-off      zcull_slice  sign-off       +31.9     0         +9.4      0                      0            1,892.7
1.4 build, top sign-off        zcull        sign-off       +20.1     0         +10.5     0                      0            4,296.6
1.4 build, flat timing         both         final          +10.7     0         +9.5      --                     --           --
metal-only change, case (a)    zcull        ECO stage      +121.7    0         +29.5     0                      0            --
                                            changed paths
release 1.3 rebuilt            both         sign-off       +22.6,    0         +8.1,     0                      0            1,887.9,
                                                           +19.4               +8.8                                          4,457.0
revision 1, stage              zcull (rev.) ECO stage      +7.5      0         +22.5     0                      0            --
                                            changed paths
revision 2, stage              zcull (rev.) ECO stage      +11.8     0         +22.5     0                      0            --
                                            changed paths
revision 2, partial sign-off   zcull (rev.) sign-off       +20.1     0         +10.5     0                      0            4,296.6
                                            (no bench)
revision 3, stage              zcull (rev.) ECO stage      +12.0     0         +22.5     0                      0            --
                                            changed paths
revision 3, sign-off           zcull (rev.) sign-off       +20.1     0         +10.5     0                      0            4,296.6
revision 3, flat timing        both         final          +9.3      0         +9.5      --                     --           --
1.6 RTL, min. delay 21 ps      zcull        sign-off       +24.8     0         +9.1      0                      --           4,329.9
(timing only)
1.6 RTL, early tap             zcull        sign-off       +21.6     0         +9.2      0                      --           --
(timing only)
1.6 RTL, one hold repair       zcull        sign-off       --        --        +0.7      0                      --           --
(timing only)
1.6 RTL, routed hold stage     zcull        sign-off       +17.3     0         +9.7      0                      0            --
(timing, DRC, LVS, routing)
release 1.6, first run,        zcull (M4)   sign-off       +6.2      0         +5.4      0                      2 (routing   4,298.8
field case M4                                                                                                   check)
release 1.6, top route         zcull        final          -3.6      -3.6      +6.8      0                      0            4,298.8
ECO stage on release 1.6,      zcull        ECO stage      +11.0     0         +81.4     0                      0            --
one delay cell                              changed paths
ECO stage on release 1.6,      zcull        ECO stage      -71.2     --        +113.0    0                      0            --
two delay cells                             changed paths
ECO stage on release 1.6,      zcull        ECO stage      +37.0     0         +70.1     0                      0            --
repaired                                    changed paths
1.6 at dbafa01, slice sign-off zcull_slice  sign-off       +31.9     0         +9.4      0                      0            1,892.7
1.6 at dbafa01, top sign-off   zcull        sign-off       +6.2      0         +5.4      0                      0            4,298.8
1.6 at dbafa01, field case M4  zcull (M4)   sign-off       +6.2      0         +5.4      0                      0            4,298.8
1.6 at dbafa01, flat timing    both         final          +10.2     0         +5.3      --                     --           --
reset ports, top route 1       zcull        final          +27.5     0         +6.8      0                      5, hold st.  --
reset ports, top route 2       zcull        final          +27.4     0         +6.8      0                      4, hold st.  --
reset ports, top route 3       zcull        final          +27.4     0         +6.8      0                      0            --
release 1.6 at 7978c60,        zcull_slice  sign-off       +31.9     0         +9.4      0                      0            1,892.7
slice
release 1.6 at 7978c60, top    zcull        sign-off       +34.5     0         +6.3      0                      0            4,321.0
release 1.6 at 7978c60, M4     zcull (M4)   sign-off       +34.5     0         +6.3      0                      0            4,321.0
release 1.6 at 7978c60, flat   both         final          +25.1     0         +6.3      --                     --           --
flat check at 610b0de          both         final          +25.1     0         +6.3      --                     --           --
flat check at 61765f6          both         final          +25.1     0         +6.3      --                     --           --
============================== ============ ============== ========= ========= ========= ====================== ============ ==========================

Synthesis slack is the synthesis estimate before any layout repair, with ideal clocks. The rows of
a flow stage (route, final) give the flow's own extraction, whose hold at FF sign-off read 2.2 ps
better on the top of release 1.2. Placement
slack has ideal clocks. The slice's DRC column counts router markers; sign-off's DRC deck found no
violation in the classes it judges at either level.

Records
-------

* First synthesis and the lane count
* Slice floorplan and placement
* Slice clock tree and routing
* Top floorplan, clock tree and routing
* Sign-off runs
* Top power grid for the 2.5% share
* Slice port budgets
* Hand-off views and the top's timing view
* Release 1.0
* ECO of the core reset for release 1.1
* Slice timing views
* Release 1.1
* Release 1.2
* ECO stage on a routed top
* Area recovery for release 1.2
* Speed grade: 1.2 GHz
* Release 1.3
* Spare cells and metal-only ECO
* Release 1.4
* Memory response hold
* Metal revision
* Release 1.5
* Input hold and hold repair
* Next base: release 1.6
* Reset ports and flat annotation: release 1.6
* Flat timing across the slice boundary
* Flat timing: resistors to every listed pin

The layout pictures of both levels and their spares in this folder are made by ``make
run-pictures``, and the field's ladders by ``make field-picture``, from the layouts of release
1.6's release run at ``7978c60``. The picture of release 1.5's revision was made at commit ``cc632df`` from its
release layout.
