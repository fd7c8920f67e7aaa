Runs
====

Each run that decided something, with its record. Slack is the worst over the modes and corners that the run timed; for sign-off runs it is sign-off's own figure, otherwise the flow's. Area is the outline of the level.

=====================  =======  ================  ==========  ===  ==========  ===========  ===  ===================
record                 commit   stage reached     WNS (ns)    TNS  hold (ns)   overflow     DRC  area (um)
=====================  =======  ================  ==========  ===  ==========  ===========  ===  ===================
synth-1-lanes          9397941  synthesis         n/a         n/a  n/a         n/a          n/a  cells only
part-place-1           53585f6  clock tree        +0.35       0    +0.10       not run      n/a  1,660.32 x 1,546.02
part-groute-1          53585f6  global route      n/a         n/a  n/a         about 9,400  n/a  1,660.32 x 1,546.02
part-route-1           60b2e2c  GDS               +0.216      0    +0.098      36           0    1,716.00 x 1,538.46
top-place-1            df6cc4c  placement         +0.473      0    -0.512 (a)  not run      n/a  3,390.72 x 3,500.28
part-signoff-1, first  3b49334  sign-off, FAIL    +0.216      0    +0.098      36           0    1,716.00 x 1,538.46
part-signoff-1, pass   ac9db10  SIGNOFF PASS      +0.301      0    +0.110      24           0    1,716.00 x 1,538.46
top-signoff-1, first   43b51f2  sign-off, FAIL    +0.683      0    +0.086      197          0    3,502.08 x 3,485.16
top-signoff-1, pass    8b8cb03  SIGNOFF PASS      +0.608      0    +0.081      466          0    3,502.08 x 3,485.16
part-floorplan-2       9cbe034  global route      +0.59       0    +0.09       5, then 9    n/a  1,993.92 x 1,323.00
top-floorplan-2        f56d1ba  GDS               +0.602      0    +0.102      0            0    4,057.92 x 3,126.06
part-signoff-2         c707ef9  SIGNOFF PASS      +0.132      0    +0.102      9            0    1,993.92 x 1,323.00
top-signoff-2          c707ef9  SIGNOFF PASS      +0.752      0    +0.083      0            0    4,057.92 x 3,126.06
release-1              a189d8f  SIGNOFF PASS x2   see record  0    see record  9 / 0        0    both levels
part-eco-rehearsal     b69bb9a  metal ECO         +0.517      0    +0.114      n/a          0    1,993.92 x 1,323.00
layout-3, partition    8a3cfca  GDS               +0.47       0    +0.12       8            0    1,993.92 x 1,323.00
layout-3, top          8a3cfca  GDS               +0.912      0    +0.105      3            0    4,057.92 x 3,126.06
part-signoff-3, first  0fbdaa2  sign-off, FAIL    n/a         0    n/a         8            0    1,993.92 x 1,323.00
part-signoff-3, pass   b69bb9a  SIGNOFF PASS      +0.543      0    +0.114      8            0    1,993.92 x 1,323.00
top-signoff-3          9efa9a3  SIGNOFF PASS      +0.929      0    +0.106      3            0    4,057.92 x 3,126.06
drc-full-1             8a3cfca  DRC, extra rules  n/a         n/a  n/a         n/a          0    both levels
release-2              8bf841e  SIGNOFF PASS x2   see record  0    see record  8 / 3        0    both levels
top-clock-1            c9f9ce7  clock tree        +0.824      0    +0.100      n/a          n/a  4,057.92 x 3,126.06
top-signoff-4          c9f9ce7  SIGNOFF PASS      +0.751      0    +0.102      3            0    4,057.92 x 3,126.06
drc-full-2             c9f9ce7  DRC, extra rules  n/a         n/a  n/a         n/a          0    top
release-3              c9f9ce7  SIGNOFF PASS x2   see record  0    see record  8 / 3        0    both levels
area-1                 d8f36db  area inventory    n/a         n/a  n/a         n/a          n/a  1,993.92 x 1,323.00
part-signoff-4         4f84674  sign-off, FAIL    +0.141      0    +0.135      8            0    1,908.96 x 1,258.74
part-clock-1           a5bf87c  clock tree        n/a         n/a  n/a         n/a          n/a  1,908.96 x 1,258.74
part-signoff-5         a5bf87c  SIGNOFF PASS      +0.134      0    +0.118      4            0    1,908.96 x 1,258.74
area-2                 a5bf87c  area inventory    n/a         n/a  n/a         4            0    1,908.96 x 1,258.74
top-signoff-5          142945e  sign-off, FAIL    n/a         0    n/a         7            0    3,888.00 x 2,997.54
top-signoff-6          22b2d08  SIGNOFF PASS      +0.606      0    +0.090      4            0    3,888.00 x 2,997.54
part-signoff-6         b083952  SIGNOFF PASS      +0.323      0    +0.134      5            0    1,908.96 x 1,258.74
top-signoff-7          b083952  SIGNOFF PASS      +0.884      0    +0.094      3            0    3,888.00 x 2,997.54
drc-full-3             b083952  DRC, extra rules  n/a         n/a  n/a         n/a          0    both levels
release-4              57ac833  SIGNOFF PASS x2   see record  0    see record  5 / 3        0    both levels
overflow-1             2922582  GDS               see record  0    see record  0 / 2        0    both levels
release-5 (b)          2922582  sign-off, FAIL    +0.128      0    +0.134      0            0    1,908.96 x 1,258.74
part-signoff-7         2922582  SIGNOFF PASS      +0.128      0    +0.134      0            0    1,908.96 x 1,258.74
top-signoff-8          2922582  SIGNOFF PASS      +0.591      0    +0.096      2            0    3,888.00 x 2,997.54
drc-full-4             2922582  DRC, extra rules  n/a         n/a  n/a         n/a          0    both levels
release-6              ae5c07b  SIGNOFF PASS x2   see record  0    see record  0 / 2        0    both levels
reset-1                7e631c9  bench, crossings  n/a         n/a  n/a         n/a          n/a  top RTL
check-stage-1          e56e90e  CI stage check    n/a         n/a  n/a         0 / 4        0    both levels
part-signoff-8         e56e90e  SIGNOFF PASS      +0.128      0    +0.134      0            0    1,908.96 x 1,258.74
top-signoff-9          e56e90e  sign-off, FAIL    -0.280 (c)  -6   +0.083      4            0    3,888.00 x 2,997.54
top-signoff-10         7b99dee  SIGNOFF PASS      +0.372      0    +0.083      4            0    3,888.00 x 2,997.54
release-7              16702ba  SIGNOFF PASS x2   see record  0    see record  0 / 4        0    both levels
drc-full-5             7b99dee  DRC, extra rules  n/a         n/a  n/a         n/a          0    both levels
part-eco-signoff-4     4576f35  metal ECO         +0.027      0    +0.134      n/a          0    1,908.96 x 1,258.74
=====================  =======  ================  ==========  ===  ==========  ===========  ===  ===================

(a) before hold repair, into the SRAM inputs. The first top sign-off run's slacks are the flow's. The first run of part-signoff-3 was stopped after its electrical check failed on one slew. part-signoff-4 failed only its rtl check, which could not read the unpacked chord register, and top-signoff-5 was stopped after its electrical check failed on jtag_trst_n's port buffer. (b) release-5 was a first release run of 2922582, started before the new figures were recorded: its partition run failed only its record check, since runs/signoff.csv still held part-signoff-6's figures, and the run was stopped during the top's sign-off; its record is part-signoff-7's second paragraph.

(c) recovery of ``rst_n`` into the acq_clk domain in shift mode, 24 endpoints missing by 6.26 ns in all (runs/top-signoff-10.rst).

The overflow column is the global route's tracks over the adjusted capacity before detailed routing. The DRC column is the detailed router's markers; the kit's DRC deck ran in the sign-off runs (main rules, no marker that sign-off counts in the passing runs), and with its extra rules in drc-full-1 to drc-full-5, whose record explains the items that the top's marker file lists inside the partitions.

Flat timing across the hierarchy is in top-signoff-4 and the release records, and the project's own scripts on the passing layouts in the release records and the README.
