Runs
====

Each row is a run that decided something. Timing is at SS with maximum RC,
5% OCV and the specification's uncertainty (setup) or at FF (hold), in ps on
``clk``. Area is the standard-cell and macro area. Overflow is the global
router's count of tracks over the adjusted capacity (none over the real one),
and DRC counts router and rule-deck violations. A dash means that the stage
did not produce the figure. A run is named by its record, the ``.rst`` file
of its number, and a run that compared two settings has a row for each.
``signoff.csv`` holds the figures of the last recorded sign-off run, written
by the sign-off command.

===  =======  ===========  ======  =======  =====  ========  ===  ==========  ======
Run  Commit   Stage        WNS     TNS      Hold   Overflow  DRC  Area (um2)  Record
===  =======  ===========  ======  =======  =====  ========  ===  ==========  ======
1    3598648  synthesis    -       -        -      -         -    -           ``01``
2    effbaba  placement    -109.9  -8727.8  -      -         -    -           ``02``
2    effbaba  placement    -25.9   -79.6    -8.9   -         -    17979       ``02``
3    b514dfd  route        +11.2   0        +11.2  11        0    18328       ``03``
3    677002f  route        +16.0   0        +7.4   11        0    18323       ``03``
4    b1a58f9  sign-off     +20.8   0        +7.4   -         0    18221       ``04``
5    66eeca2  sign-off     +25.5   0        +7.0   -         0    18261       ``05``
6    35b11cf  ECO          +23.8   0        +6.7   -         0    18272       ``06``
7    ed4af57  RTL          check   -        -      -         -    -           -
8    66eeca2  mutants      -       -        -      -         -    -           ``08``
9    5383955  function     -       -        -      -         -    -           ``09``
10   aefe4f8  sign-off     +25.5   0        +7.0   -         0    18261       ``10``
10   aefe4f8  ECO          +23.8   0        +6.7   -         0    18272       ``10``
11   e85d2ad  release      +25.5   0        +7.0   -         0    18261       ``11``
11   e85d2ad  ECO          +23.8   0        +6.7   -         0    18272       ``11``
12   e85d2ad  measure      -       -        -      -         -    -           ``12``
13   2e0dc61  route        +22.7   0        +9.1   3         0    18050       ``13``
14   2e0dc61  sign-off     +28.7   0        +5.9   -         0    18050       ``14``
14   2e0dc61  ECO          +19.5   0        +6.4   -         0    18066       ``14``
15   e59007c  release      +28.7   0        +5.9   -         0    18050       ``15``
15   e59007c  ECO          +19.5   0        +6.4   -         0    18066       ``15``
16   e59007c  DRC          -       -        -      -         0    -           ``16``
17   656f839  1 GHz place  -80.5   -1409.4  -      -         -    18536       ``17``
17   656f839  1 GHz        +22.3   0        +4.3   -         0    18852       ``17``
18   d628c4c  slack        +27.3   0        +7.2   -         -    18057       ``18``
18   d628c4c  1 GHz slack  +28.6   0        +7.9   -         -    18723       ``18``
19   2802825  sign-off     +27.3   0        +7.2   -         0    18057       ``19``
19   2802825  ECO          +28.7   0        +7.3   -         0    18071       ``19``
19   2802825  1 GHz        +28.6   0        +7.9   -         0    18723       ``19``
19   2802825  1 GHz ECO    +28.7   0        +6.7   -         0    18735       ``19``
20   475ce4a  release      +27.3   0        +7.2   -         0    18057       ``20``
20   475ce4a  ECO          +28.7   0        +7.3   -         0    18071       ``20``
20   475ce4a  1 GHz        +28.6   0        +7.9   -         0    18723       ``20``
20   475ce4a  1 GHz ECO    +28.7   0        +6.7   -         0    18735       ``20``
21   475ce4a  1 GHz DRC    -       -        -      -         0    -           ``21``
22   9026cbf  ECO equiv    -       -        -      -         -    -           ``22``
23   e1fc390  release      +27.3   0        +7.2   -         0    18057       ``23``
23   e1fc390  ECO          +28.7   0        +7.3   -         0    18071       ``23``
23   e1fc390  1 GHz        +28.6   0        +7.9   -         0    18723       ``23``
23   e1fc390  1 GHz ECO    +28.7   0        +6.7   -         0    18735       ``23``
23   e1fc390  DRC          -       -        -      -         0    -           ``23``
24   -        ECO trial 1  -612.7  -        -      -         0    -           ``24``
24   0f4625d  ECO, 850     +21.6   -        +8.1   -         0    18218       ``24``
24   0f4625d  1 GHz ECO    +20.5   -        +9.3   -         0    18849       ``24``
25   0f4625d  record       +28.5   0        +7.6   -         0    18218       ``25``
25   0f4625d  ECO          +27.8   0        +7.4   -         0    18218       ``25``
25   a95a46c  1 GHz        +25.4   0        +8.0   -         0    18880       ``25``
25   a95a46c  1 GHz ECO    +26.3   0        +8.0   -         0    18880       ``25``
25   a95a46c  DRC          -       -        -      -         0    -           ``25``
26   0d079fc  release      +28.5   0        +7.6   -         0    18218       ``26``
26   0d079fc  ECO          +30.0   0        +7.6   -         0    18218       ``26``
26   0d079fc  1 GHz        +25.4   0        +8.0   -         0    18880       ``26``
26   0d079fc  1 GHz ECO    +21.8   0        +8.0   -         0    18880       ``26``
26   0d079fc  DRC          -       -        -      -         0    -           ``26``
27   871b347  reserve      +18.4   0        +8.2   -         0    18218       ``27``
27   871b347  1 GHz res.   -239.0  -1824.5  +9.1   -         0    18880       ``27``
27   ef76f29  reserve      +17.8   0        +8.1   -         0    18218       ``27``
27   ef76f29  1 GHz res.   +16.1   0        +9.1   -         0    18880       ``27``
28   9f18a61  rq8 freeze   -       -        -      -         -    -           ``28``
29   273ef94  rq8 ECO      +21.7   -        +9.1   -         0    -           ``29``
30   273ef94  rq8 release  +27.9   0        +7.7   -         0    -           ``30``
30   20716b3  rq8 ECO      +27.8   0        +7.7   -         0    -           ``30``
30   273ef94  release      +28.5   0        +7.6   -         0    -           ``30``
30   273ef94  ECO          +30.0   0        +7.6   -         0    -           ``30``
31   bdf34f6  1 GHz rec.   +25.4   0        +8.0   -         0    18880       ``31``
31   bdf34f6  1 GHz fail   -       -        -      -         -    -           ``31``
31   68efbd6  1 GHz ECO    +21.8   0        +8.0   -         0    18880       ``31``
31   6eedef3  rq8 DRC      -       -        -      -         0    -           ``31``
31   6eedef3  rel. start   +28.5   0        +7.6   -         0    18218       ``31``
31   a66b08d  rel. start   -       -        -      -         -    -           ``31``
32   60171fe  release      +28.5   0        +7.6   -         0    18218       ``32``
32   60171fe  ECO          +30.0   0        +7.6   -         0    18218       ``32``
32   60171fe  1 GHz        +25.4   0        +8.0   -         0    18880       ``32``
32   60171fe  1 GHz ECO    +21.8   0        +8.0   -         0    18880       ``32``
32   60171fe  rq8          +27.9   0        +7.7   -         0    -           ``32``
32   60171fe  rq8 ECO      +27.8   0        +7.7   -         0    -           ``32``
33   52636e2  layouts      -       -        -      -         0    -           ``33``
33   52636e2  sign-off     +22.7   0        +7.1   -         0    -           ``33``
33   1e0e39f  record       +22.7   0        +7.1   -         0    -           ``33``
33   1e0e39f  ECO          +22.7   0        +7.6   -         0    -           ``33``
33   1e0e39f  1 GHz        +26.7   0        +7.2   -         0    -           ``33``
33   1e0e39f  1 GHz ECO    +26.6   0        +6.9   -         0    -           ``33``
33   1e0e39f  rq8          +27.5   0        +6.9   -         0    -           ``33``
33   1e0e39f  rq8 ECO      +27.3   0        +7.2   -         0    -           ``33``
34   7f30575  record       +28.2   0        +7.1   -         0    -           ``34``
34   7f30575  ECO          +26.0   0        +7.6   -         0    -           ``34``
34   7f30575  1 GHz        +26.7   0        +7.2   -         0    -           ``34``
34   7f30575  1 GHz ECO    +26.6   0        +6.9   -         0    -           ``34``
34   7f30575  rq8          +27.5   0        +6.9   -         0    -           ``34``
34   7f30575  rq8 ECO      +27.3   0        +7.2   -         0    -           ``34``
34   7f30575  DRC          -       -        -      -         0    -           ``34``
34   7f30575  reserve      +18.8   0        +9.3   -         0    -           ``34``
34   eb5cd99  release      +28.2   0        +7.1   -         0    -           ``34``
34   eb5cd99  ECO          +26.0   0        +7.6   -         0    -           ``34``
34   eb5cd99  1 GHz        +26.7   0        +7.2   -         0    -           ``34``
34   eb5cd99  1 GHz ECO    +26.6   0        +6.9   -         0    -           ``34``
34   eb5cd99  rel. stop    -       -        -      -         -    -           ``34``
34   eb5cd99  rq8          +27.5   0        +6.9   -         0    -           ``34``
34   eb5cd99  rq8 ECO      +27.3   0        +7.2   -         0    -           ``34``
34   2d514b1  rq8 proof    -       -        -      -         -    -           ``34``
===  =======  ===========  ======  =======  =====  ========  ===  ==========  ======
