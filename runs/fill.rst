.. ===========================================================================
.. fill.rst : run T10 with decap fill, sign-off sessions and checks
.. ===========================================================================

=====================================================
Run T10 with decap fill: sign-off sessions and checks
=====================================================

1. Result
=========

The top's finish stage now fills each gap with the kit's decap cells,
widest first, and closes it with plain fillers. On the layout of run T10
the fill takes 213,241 cells in place of 1,597,643, and the database that
sign-off exports from the DEF falls from 475 MB to 169 MB. With it the
sign-off command started all four timing sessions that it had ready at
``-j 4`` together, and then both SS audits together, where on the T10
fill it ran one session at a time. The netlist is unchanged (``final.v``
has the same SHA-256 as T10's), and the placement, routing, grid and lvs
checks pass on the new layout.

The figures before and after are given in the table below. Times are
wall clock on a machine shared with other jobs, whose load average lay
between 10 and 23 during these runs.

==================================  ==========================  ==========================
figure                              T10 fill                    decap fill
==================================  ==========================  ==========================
fill cells                          1,597,643                   213,241
components in ``final.def``         1,702,787                   318,385
sign-off database                   474,910,474 bytes           169,034,554 bytes
``final.def`` / ``final.gds``       269.5 / 382.9 MB            151.2 / 285.9 MB
timing sessions running at once     1                           4
timing group, start to stop         05:11:25 to 05:27:58        05:28:06 to 06:44:39
timing group, six sessions done     2 done in 16 min 33 s       in 13 min 21 s
func TT session                     05:13:25 to 05:20:11        05:29:39 to 05:35:33
func SS session                     05:20:13 to 05:27:17        05:29:39 to 05:35:31
func FF session                     05:27:18, stopped 05:27:58  05:29:39 to 05:35:34
shift SS session                    not started                 05:29:39 to 05:35:29
shift TT and FF sessions            not started                 05:35:30 to 05:41:27
SS audits, shift and func           T10 run: 23:21 to 00:51,    both from 05:41:30,
                                    then 00:52 to 02:26         stopped 06:44 in pass two
placement check                     120 s                       36 s
routing check                       1,423 s                     1,259 s
lvs check                           869 s                       594 s
grid check                          not run                     365 s
drc check                           4,206 s (T10 whole run)     174 of 574 windows
==================================  ==========================  ==========================

2. Session start on a large database
====================================

Both timing runs were ``signoff run ... --only sdc -j 4``, the first with
``signoff/pleat_sf.toml`` on T10's DEF and GDS and the second with a copy
of that file whose ``[files]`` name the new DEF and GDS. Both used the
SDCs of commit fd022ea. The session folders under
``timing/MODE/CORNER/`` and the process list were read every 15 s.

On the T10 fill the command wrote the scripts of four sessions at 05:13:26
and started only ``func/TT``. Each later session started within 2 s of the
end of the one before, though four cores were free, and the run was
stopped at 05:27:58 in its third session. On the decap fill the four
sessions started in the same second, each ran about 5 min 55 s, and the
two shift sessions left followed them. A session peaked at 6.7 GB on the
T10 fill and at 3.4 GB on the decap fill, where the machine's available
memory stayed above 12 GB with four sessions running.
Once the six had ended, the func and shift audits started together,
which on the T10 fill had run one after the other for 3 h 4 min in all.
The command therefore starts sessions side by side only while the
database is small enough, and the fill decides that size.

3. Fill
=======

The kit's plain fillers are 1 and 2 sites wide (0.054 and 0.108 um) and
carry only the rails. Its decap cells ``DECAPx1`` to ``DECAPx10`` are 4
to 22 sites wide (0.216 to 1.188 um). Besides the rails they have M1
inside the cell, at least 0.04 um from its side edges and 0.036 um from
the rails. The router lays no M1 on the top (the T10 wire length on M1
is 0), and a neighbour's pins end within its own outline, so the decap
M1 keeps its library spacing. The kit's Liberty files have no decap or
filler cell, so neither adds leakage to the power figure. The real gate
leakage of the decaps is not modelled by the kit. Each width is given in
R, L and SL, and the placer fills each gap in the threshold voltage of
the cell beside it.

The fill cells by kind are given in the table below.

==================  ========  ========  ========
cell                R         L         SL
==================  ========  ========  ========
DECAPx10            110,925   9,802     4,996
DECAPx6             8,118     1,483     894
DECAPx4             5,324     1,172     655
DECAPx2             9,852     1,967     1,159
DECAPx1             7,220     1,506     916
FILLER              14,893    3,260     1,924
FILLERxp5           20,010    4,531     2,634
==================  ========  ========  ========

The variant was made in the build folder from T10's ``final.odb`` with its
fill removed (``remove_fillers``), because the build's
``5_5_eco_close.odb`` had been made again after T10's finish. The finish stage then
ran on it with the environment of ``top.mk``, and ``stream.py`` streamed
the GDS. Its row check reads:

::

    finish: 4254732 of 4254732 free row sites taken

The same finish without ``FILLERxp5`` stopped in the fill on a gap of 185
sites that it could not fill, so an odd gap cannot pass unfilled.

4. Checks on the decap fill
===========================

Each check ran on its own with ``signoff run build/fill_cfg/pleat_sf.toml
--only CHECK --out build/so/fill_CHECK`` at the default seed, and the
T10 column of section 1 with ``signoff/pleat_sf.toml`` on the T10 copies.
Placement, lvs and grid ran at ``-j 1``, and routing and drc at ``-j 2``.
The new layout gave the lines below.

::

    PASS  placement    4 of 4 items passed, 36 s
    PASS  routing      6 of 6 items passed, 1259 s
    PASS  lvs          7 of 7 items passed, 594 s
    PASS  grid         7 of 7 items passed, 365 s

The routing check's wire length (1,463,380 um) and the placement check's
cell area (15,685 um2) are those of T10.

The drc check drew the same 574 of the die's 2,867 windows as T10's
whole run, at about 72 s a window. It was stopped at 06:44 after
174 windows and gave no verdict, so drc is not passed. The markers
of each finished window were counted by rule against T10's same window,
whose run passed. Only GCUT.AUX.1 (a gate cut with no gate under it)
changed, in 75 windows. Its markers there lie where the window's
clip takes away the gate under a decap's gate cut, and in the full GDS a
gate lies under every one of the 386 markers. T10's windows hold
markers of that rule on the same clip lines (windows 2 to 4 at
x = 335.772 um, for example).

5. Not run or still open
========================

- No whole sign-off run was made, so the saving of the whole run is not
  measured. In T10 the six timing sessions and the two audits ran one
  after the other for 3 h 48 min in all, and the routing check's tiles
  waited behind them. With the sessions four at a time and the audits
  together, that part takes about 13 min and one audit, so the saving is
  expected to be at least 1.5 h.
- The drc check ran on 174 of its 574 windows before it was stopped,
  and has no verdict. The new fill needs a whole drc run.
- Both SS audits were stopped at 06:44. The functional audit had
  searched its 3,208 ports before the exceptions within 52 min of its
  start, and the shift audit its 3,209 within 53 min. In the pass after
  the exceptions they had reached 633 and 565 ports. T10's whole run took 90 and 94 min
  for both passes of each, alone, so an audit beside the other kept within
  about 15% of that pace on a machine under other load.
- The timing run on the T10 fill was stopped in its third session, and
  none of its figures are used.
- The power check was not run. It reads Liberty, where neither decaps nor
  fillers have a view, so its figure is expected to stay at T10's.
- The slice's fill is unchanged. Its 147 MB database already ran two
  sessions together, and a new slice fill would need its own drc and lvs
  runs.
- The layout itself is not rebuilt here. The new fill takes effect with
  the next build of the top's finish stage.
