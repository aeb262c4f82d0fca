Strobe budget
=============

The slice's 16 tap group strobes are its only inputs that are not registered at the pin. Each one drives
the enable of its group's clock gate, and the gating check is made at the gate's own clock pin, which leads
the mean register arrival that the port budgets count from. The first budget, 360 ps at most and 20 ps at
least after the mean clock arrival, took the taps' figures for the top's side and the smallest gate of the
kit (ICGx1, about 50 ps of enable setup at SS) for the slice's side.

We timed it on the first gated slice layout, the routed slice of commit 48e18e9, which was built before
the strobes had any budget, so their paths in the slice were never repaired for timing. The layout tool
read the finished netlist and SPEF of that build with the slice's functional constraints of this branch,
clocks propagated, one corner per session, and reported the path from each strobe pin to its gate.

How it failed
-------------

The flow had sized every tap gate to ICGx8DC, whose enable needs 86 to 94 ps of setup at SS. The two
strobes that run farthest, to the XI and YQ bands, took 155 and 159 ps from the pin to the gate through
the port buffer and two small repeaters, and missed by 22.0 and 23.1 ps. The first of them::

     360.00  567.28 ^ input external delay
      17.56  584.84 ^ tap_strobe[0] (in)
      28.83  613.67 ^ port_buffer_220017420/Y (BUFx2_ASAP7_75t_SL)
      46.02  659.69 ^ load_slew21661/Y (BUFx2_ASAP7_75t_L)
      58.19  717.88 ^ load_slew19374/Y (BUFx2_ASAP7_75t_L)
       4.39  722.27 ^ g_tap_group[0].u_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_L)
    ...
       2.98  811.13 ^ g_tap_group[0].u_gate.u_cell/CLK (ICGx8DC_ASAP7_75t_L)
     -20.00  791.13   clock uncertainty
       0.00  791.13   clock reconvergence pessimism
     -90.83  700.30   library setup time
    ...
     -21.97   slack (VIOLATED)

=========================================  =================  =================
Figure (all 16 strobes)                    SS                 FF
=========================================  =================  =================
Gate clock pin ahead of the mean arrival   65.2 to 78.6 ps    3.4 to 15.8 ps
Enable setup (SS) or hold (FF)             86.4 to 94.4 ps    -13.1 to -19.2 ps
Pin to gate enable                         61.6 to 158.9 ps   26.5 to 73.1 ps
Worst setup slack, 360 ps maximum          -23.1 ps           +138.0 ps
Worst setup slack, 340 ps maximum          -3.1 ps            +158.0 ps
Worst hold slack, 20 ps minimum            +109.5 ps          +61.7 ps
=========================================  =================  =================

Fix
---

With the sized gate, 360 ps left the slice about 125 ps from the pin to the gate. The maximum is now
340 ps, which leaves at least 145 ps, and the top keeps 230 ps of wire and buffers for a register beside
its taps to reach the pins of the north and south slices across the spine. The remaining 3.1 ps is on an
unrepaired path that the flow now times. The minimum stays at 20 ps, at which the enables meet hold at FF
by 61.7 ps or more with no padding in the slice.

Not checked here: the strobe paths after a layout built with the budget, the top's side of the crossing
(its strobe registers against the slice's timing views, and flat timing), and how the sign-off command's
clock check treats a gate at a port path. The shift mode was timed at SS only, where the strobes keep the
functional budget and pass by 4.3 ns.
