Flow timing against sign-off
============================

On its own extraction the flow read the top's worst slews at 0.32 to 0.37 ns
where sign-off read up to 0.42 ns on the same layout, so the top's last slew
repair (``make eco-top``) took sign-off's extraction. The routed tile, the
routed top before that repair and the top after it, all from one build of a
clean checkout, were compared net by net with sign-off's timing runs. Each
comparison changed one thing at a time. The same layout was timed by the
router's timer and by OpenROAD's, each on the flow's extraction and on
sign-off's. For the top before the repair, sign-off's figures come from an
OpenROAD session set up as sign-off's (its libraries, its extraction read
before and after the constraints, one corner a session). On the tile and on
the repaired top the same session gives sign-off's own figures to 0.1 ps.

Causes
------

**Nets held by case analysis.** The functional constraints hold ``scan_en``
at 0. The router's timer then gives every net of the scan enable's tree no
slew at its driver, while sign-off's timer still computes one and holds it to
the library's limit. The three worst nets at sign-off (0.35 to 0.42 ns) are
such branches, each behind a BUFx2 of the scan enable's tree. On the same
extraction the two timers agree within 1.5 ps on the top's other 44,974 nets,
and only the 862 nets that this case analysis holds constant differ. The
libraries with their slew thresholds (10 and 90%, with a derate of 1, in
every file), the SS corner, the port drivers and loads and the derates are
the same in both sessions, and none of them accounts for a difference.
Sign-off reads the same NLDM files, with the sequential ones as a run-time
copy whose clock-gate arcs have no ``when`` condition, and that copy gave the
same slews and slacks as the kit's files.

**Extraction.** The flow extracts in the router and sign-off in OpenROAD,
from the same rules file and with the kit's via resistances. The router's
extractor gives the top's nets 8% more capacitance at the median and 21% at
the 95th percentile, and 2% less resistance. On the same timer this raises
slews by 3% at the median and by up to 20% on single nets, and costs the
top's long ``fab_in`` paths up to 16 ps of setup. The flow's own extraction
therefore errs on the safe side. On the repaired top it still lists five pins
over the limit, the worst ``_26261_/A2`` at 0.350 ns, where sign-off reads
0.318 ns and passes.

**Port budgets.** The constraints time the ports from the register nearest
the mean clock arrival (``at_mean_arrival``). The flow's report read the
constraints before the extraction, so it picked that register on wires
without parasitics, and the tile's output ports read 8 ps worse. Two
differences remain. The router's timer counts an output budget from that
register's early clock arrival with reconvergence credit, where sign-off's
counts from its late arrival, so it reads output ports 31 ps worse on the
tile and 10 to 63 ps worse on the top. And with both corners in one session
the register is picked for both at once, where sign-off picks it in a session
for each corner, which moved the top's setup by 3 ps.

Fix
---

``flow/common/route_timing.tcl`` now reads an extracted file before the
constraints as well as after them, and reports the worst slew and load
against their limits with the scan enable's case analysis lifted, in two new
lines::

   max_slew 447.6 of 320.0 at u_store_queue.gen_entry[0].data_q[122]$_DFF_P_/SE
   max_capacitance_ff 4.27 of 23.04 at _28137_/Y

The session set up as sign-off's reads on the same layout::

   u_store_queue.gen_entry[0].data_q[122]$_DFF_P_/SE    0.32    0.42   -0.10 (VIOLATED)

The script stops with an error when the extraction file is missing or when
no line of the timer's limit report can be read. Both were seen to fail on a
missing file and on a limit that nothing sets (``max_fanout``).

Twelve nets
-----------

The top before its repair, at SS. C and R are each net's totals in the flow's
extraction and in sign-off's. The slews are the worst at any pin of the net,
in ns: the flow's timing session on its own extraction before and after the
fix, the same after the fix on an extraction of the same DEF by OpenROAD's
extractor, and sign-off.

====================  ===========  ==========  =============  =============  ======  =====  ========  ========
Net                   Kind         Driver      C (fF)         R (ohm)        Before  After  OpenROAD  Sign-off
                                               flow/sign-off  flow/sign-off                 RC
====================  ===========  ==========  =============  =============  ======  =====  ========  ========
net2182               scan enable  BUFx2       37.9/33.8      6153/6244      0.151   0.448  0.416     0.416
net2091               scan enable  BUFx2       31.5/28.1      5358/5447      0.199   0.441  0.410     0.409
net2126               scan enable  BUFx2       40.9/34.3      7571/7675      0.077   0.405  0.354     0.354
net1970               scan enable  BUFx8       40.5/34.9      6652/6770      0.299   0.343  0.299     0.299
net16747              data         BUFx24      47.2/42.7      6448/6558      0.372   0.372  0.352     0.352
_13678_               data         CKINVDCx20  47.4/43.3      6967/7109      0.359   0.359  0.331     0.331
net6678               data         BUFx12f     38.7/33.5      7060/7192      0.368   0.368  0.330     0.330
_13675_               data         CKINVDCx20  44.6/40.0      6768/6899      0.332   0.332  0.301     0.301
fabric_out24133       fabric bus   INVx1       14.7/14.8      1065/1073      0.239   0.239  0.245     0.245
_09003_               broadcast    INVx2       8.0/7.7        906/923        0.084   0.084  0.081     0.081
_08934_               control      INVx5       16.3/16.1      1478/1493      0.082   0.082  0.082     0.082
clknet_2_2_0__08042_  clock        BUFx24      39.5/37.1      4148/4171      0.080   0.080  0.077     0.077
====================  ===========  ==========  =============  =============  ======  =====  ========  ========

Before the fix the flow's report missed three of sign-off's six nets over
0.32 ns, all on the scan enable. After it the report lists sign-off's six and
three more that the flow's extraction pushes over. On OpenROAD's extraction
it lists exactly sign-off's six, the nets that ``make eco-top`` repaired.

Both levels
-----------

Slack in ps, slew in ns, from ``reports/final.txt`` before and after the fix
(the slew before the fix from the flow's finish report), then the fixed report
on OpenROAD's extraction, and sign-off.

=====================  ===============  ============  =============  ========  ========
Layout                 Figure           Flow before   Flow after     OpenROAD  Sign-off
                                                                     RC
=====================  ===============  ============  =============  ========  ========
tile                   setup, SS        93.9          101.8          103.2     109.2
tile                   hold, FF         13.4          13.4           13.4      13.4
tile                   hold, SS         40.5          40.5           39.4      39.4
tile                   worst slew       0.196         0.214          0.208     0.208
top before repair      setup, SS        21.2          22.1           24.0      23.7
top before repair      hold, FF         -2.7          -1.3           -2.2      -2.9
top before repair      hold, SS         13.0          13.2           11.6      12.2
top before repair      worst slew       0.372         0.448          0.416     0.416
top after repair       setup, SS        12.4          13.3           24.2      20.8
top after repair       hold, FF         11.1          11.1           10.7      10.7
top after repair       hold, SS         19.0          19.2           21.0      18.5
top after repair       worst slew       0.350         0.350          0.318     0.318
=====================  ===============  ============  =============  ========  ========

After the fix the report finds the pin of sign-off's worst slew on every
layout. On the flow's own extraction it reads that slew 3 to 10% high, and
setup 7 ps under sign-off's on the tile and on the repaired top. On
OpenROAD's extraction it gives sign-off's worst slews exactly and its hold
within 2.5 ps. The tile's worst setup path is then a read-out port, which
the router's timer reads 6 ps under sign-off's worst path, and the top reads
3 ps over sign-off, from the reference register picked for both corners.

Open
----

- The flow's final extraction still runs in the router. An extraction of the
  final DEF by OpenROAD, with the kit's rules and the platform's layer and via
  values, gave every net of both levels the same totals as sign-off's, and
  took 40 s on the top. Until the flow extracts that way, ``make eco-top``
  keeps reading sign-off's extraction, because on the flow's own it would
  also resize the nets that only the router's extractor puts over the limit.
- The router's timer reads output budgets against the reference register's
  early clock arrival. This is a difference between the two timers, which no
  setting of the flow changes, and it is pessimistic.
- The report times both corners in one session, which picks the port
  budgets' reference register differently from sign-off.
- Only the functional mode at SS and FF was compared, on one layout of the
  tile and two of the top. The shift mode, the typical corner and the reports
  after the clock tree and global routing, which take estimated wires, were
  not compared. The report's session, which holds both corners, warns that
  some arcs of the fast corner's XOR and XNOR cells have no match in the slow
  corner's and passes them by. Sign-off times each corner alone and gives no
  such warning. Hold at FF matched sign-off's all the same, but the paths
  through those arcs were not compared one by one.
