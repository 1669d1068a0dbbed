lane-eco-1: Vt swaps on the routed lane
=======================================

``make lane-eco`` on the database of ``lane-final-3`` (flow variant
``eco``, 4 threads, about 20 minutes). The stage times the database in
each mode at each corner, swaps threshold-voltage flavours by script, and
writes the ECO's database, netlist, DEF, extraction and GDS. No cell moves
and no wire changes, because the LVT and SLVT variants of a cell share
their footprint and pins.

Hold
----

The three endpoints that missed hold at FF in ``lane-signoff-1`` lie on
paths that are LVT from end to end (``result[7]`` into ``result_pad``, and
the ``cfg_data_in`` input chains), so there was nothing to slow down. The
script speeds up the capture clock instead: ten clock cells went from LVT
to SLVT (seven BUFx12f, two ICGx1 and one SRAM clock buffer). Each swap
gains 1.5 to 3 ps at FF. Further swaps would have pushed the scan inputs
of the ``cfg`` address registers, which share those branches, below the
target endpoints, so the script stops there. Swapping the capture flop to
SLVT made hold 2.6 ps worse (a longer hold time) and was not kept.

Slew
----

The 14 pins over the FF limit are the far loads of ``u_deal/net6951``,
driven by a BUFx10 with 74 loads and about 9 kOhm of wire. The driver's own
output slew is 20 ps, and the rest comes from the wire, so a faster driver
takes the far pins only from 330.1 to 327.7 ps. A buffer for the far
cluster (``place6955`` and 13 gates near y = 315 um) needs placement and
routing, which this stage does not do.

Results
-------

``signoff run signoff/cqe_lane.toml --only slack,electrical`` and
``--only clocks`` on the ECO's database:

==============  =========================  ===========================
check           lane-signoff-1             lane-eco-1
==============  =========================  ===========================
setup, SS       +35.1 ps                   +35.1 ps
hold, FF        -1.1 ps on 3 endpoints     +4.3 ps
hold, SS        +2.6 ps                    +10.5 ps
slew, FF        330.1 ps on 14 pins        327.7 ps on 12 pins
port skew, SS   36.0 ps                    21.8 ps
clocks          pass                       pass
==============  =========================  ===========================

The three former endpoints end at +6.4, +7.0 and +8.1 ps at FF, short of
the 10 ps that flat timing asks for inside a block; the stage warns and
goes on. SLVT rose from 1,739 to 1,750 cells (1.8%). DRC, LVS, IR and
power were not run on this stage alone; the lane's whole sign-off run
follows.
