Hand-off SDC and timing reports
===============================

The project's SDC counts every port budget from the clock arrival at one
register near the mean arrival of all registers, which a script of the
sign-off command (``/opt/signoff/sdc.tcl``) finds while the SDC is read. An
integrator cannot read it without that script and our routed design, and
``make handoff`` only copied it. The hand-off now carries a standalone SDC of
each mode at SS and FF with the budgets as plain delays at the ``clk`` port,
and timing reports of setup at SS and hold at FF in both modes. The run below
used the routed database rebuilt from commit d2a6963, which gave route 7's
figures again (64,087 cells, 6,498 hold buffers). ``make handoff`` wrote only
the views, and the committed copies and the check's figures come from commit
7cfa9df.

Two readings of a reference pin
-------------------------------

The form of the standalone delays depends on how a timer reads
``-reference_pin``, and the layout tool and OpenROAD, which the sign-off
command runs, read it differently on outputs. We timed the flow's SDC in both
on the same database and SPEF. For the setup check of ``soft_tvalid`` at SS,
the layout tool captured at the reference register's early arrival and
credited the clock path that it shares with ``u_out.soft_tvalid``::

    0.70 1227.10 ^ u_search.g_tap[1].g_engine[2].u_engine.operand[4]$_DFF_P_/CLK
  -30.00 1197.10   clock uncertainty
    7.39 1204.49   clock reconvergence pessimism
 -500.00  704.49   output external delay

while OpenROAD captured at the late arrival of its own reference register,
with no credit::

    0.71 1267.87 ^ u_search.g_tap[0].g_engine[5].u_engine.q_hold[12]$_DFF_P_/CLK
  -30.00 1237.87   clock uncertainty
    0.00 1237.87   clock reconvergence pessimism
 -500.00  737.87   output external delay

Over all port paths of the func mode the two readings of the same SDC
differed as below. The inputs nearly agree, since both tools add the late
arrival to a ``-max`` input delay and the early one to a ``-min`` delay.

.. list-table::
   :header-rows: 1

   * - Paths, func mode
     - OpenROAD less the layout tool
   * - 87 output ports, setup at SS
     - +33.3 to +33.5 ps (84 ports), +19.2 to +24.2 ps (3 scan outputs)
   * - 87 output ports, hold at FF
     - +17.8 to +17.9 ps (84 ports), +3.2 to +12.3 ps (3 scan outputs)
   * - 124 input endpoints, setup at SS
     - within 0.31 ps
   * - 123 input endpoints, hold at FF
     - within 0.13 ps, but +4.4 ps at ``u_out.fifo_rd_ptr`` from
       ``soft_tready``, which the reference register does not explain

The sign-off command's reading is the one that counts, so the standalone SDC
follows OpenROAD's: an input adds the reference register's late arrival to
its ``-max`` delay and its early arrival to its ``-min`` delay, and an output
takes them off in the same way. The arrival differs between corners (267.965
ps late at SS, 158.908 ps at FF), so there is one file for each mode and
corner. The reference register and its arrivals were taken in the layout
tool, from the routed database, until route 9 showed that the layout tool
picks another register (section Route 9 below). The flow's own repair keeps
the layout tool's tighter reading of the outputs.

Three more findings
-------------------

The routed database keeps the aim at sign-off that the repair steps set, and
the layout tool adds its factors to every arrival it reports. The flow's
final report gave a worst setup slack of +47.1 ps at SS and +4.8 ps of hold at
FF, and the hand-off sessions, which turn the aim off through
``tools/hooks/timing.tcl``, give +79.5 and +10.5 ps. A sign-off run of the
slack and clocks checks alone on the same database
(``build/signoff/timing_slack_clocks``) passed with +75.7 and +10.2 ps, on its
own extraction.

The flow's SDC picks its reference register while it is read. Read before the
SPEF, it picked ``u_desp.interpolation[0].u_interp_i.value[2]$_DFF_P_``,
whose arrival after extraction is 217.1 to 258.5 ps at SS, 9.7 ps before the
mean of 247.5 ps. Read after the SPEF, it picked
``u_search.g_tap[1].g_engine[2].u_engine.operand[4]$_DFF_P_`` at 227.1 to
268.0 ps, on the mean. The hand-off sessions read the SPEF first.

OpenSTA passes no clock edge through a clock gate whose scan enable is held
at 1. In shift mode OpenROAD then timed 115 port endpoints of the 211 that it
times in func mode, and the flow's SDC picked its reference among the ungated
registers, so the standalone shift SDCs differed from it by 1.4 to 2.8 ps.
The sign-off command clocks the gated registers, and its shift mode picked
the same reference as its func mode. The check holds the gates' SE pins at 0
before the SDC is read, after which shift mode times the same endpoints as
func mode.

Check
-----

``make handoff-sdc-check`` timed every port path in OpenROAD from
``final.def`` with the flow's SPEF, once under the flow's SDC and once under
the standalone file, and compared setup and hold slack endpoint by endpoint.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Endpoints
     - Largest difference
   * - func, SS
     - 421
     - +0.172 ps (hold at ``scan_out[11]``)
   * - func, FF
     - 421
     - -0.109 ps (setup at ``scan_out[0]``)
   * - shift, SS
     - 422
     - +0.172 ps (hold at ``scan_out[11]``)
   * - shift, FF
     - 422
     - +0.110 ps (setup at ``u_renc.word_data[18]$_DFF_P_/D``)

It ended ``sdc_compare: pass, 1686 endpoints within 0.5 ps, largest
difference 0.172 ps``. The remainder comes from the two tools' reference
registers and delay calculation. ``make handoff-sdc-fault`` lengthened the
sample inputs' ``-max`` delay in ``sicd_func_SS.sdc`` by 5 ps, and the check
failed on exactly the 67 sample input endpoints::

    sdc_compare: FAIL func_SS: setup at u_rx.beat_data[0]$_DFF_P_/D (from smp_tdata[0]) has 349.115 ps under the flow's SDC and 344.019 ps under the standalone one
    sdc_compare: FAIL 67 endpoints differ by more than 0.5 ps or are missing

Before this change the hand-off folder held only a copy of the flow's SDC,
which sources that script, and no timing report. It keeps that copy beside the
standalone files. The committed views now include the four SDC files and the
four summaries, and the sign-off command's rebuilt check found all 12
committed views equal to the ones just built.

What was not done
-----------------

- There is no standalone SDC at TT, where the block is not timed.
- The Liberty views are still written with the aim on and with the SDC read
  before the SPEF, so their port arcs count from the register 9.7 ps early of
  the mean and carry the aim's factors. Changing that changes the committed
  Liberty views, and was left for its own change.
- The check compares the two SDCs in OpenROAD only. It does not run the
  sign-off command itself, whose extraction and reference register
  (``u_search.g_tap[1].g_engine[0].u_engine.chain_out[2]$_DFF_P_`` at SS)
  differ from the flow's.

Route 9: the reference register taken in OpenROAD
-------------------------------------------------

On route 9 (release 1.1) the check failed on 1,265 of its 1,686 endpoints.
Within a corner every endpoint was off by the same amount apart from its
sign, 0.57 ps on setup and 0.47 ps on hold at SS, 1.51 and 1.49 ps at FF.
The port paths themselves agreed, so only the arrival folded into the
standalone delays was wrong. We read the project's SDC on the same layout in
both tools (``final.odb`` in the layout tool, ``final.def`` in OpenROAD) with
the same SPEF, one corner a session, and asked each which register it picks
and what arrivals it reads there.

.. list-table::
   :header-rows: 1

   * - Corner
     - Timer
     - Mean
     - Reference register
     - Early, late arrival
   * - SS
     - layout tool
     - 255.354 ps
     - ``u_desp.soft_scale[1]$_DFF_P_``
     - 234.848, 275.860 ps
   * - SS
     - OpenROAD
     - 255.402 ps
     - ``u_canc.u_sub.lane_quarters[3]$_DFF_P_``
     - 234.375, 276.430 ps
   * - FF
     - layout tool
     - 150.121 ps
     - ``u_cfg.cfg_pre_code[74]$_DFF_P_``
     - 137.884, 162.361 ps
   * - FF
     - OpenROAD
     - 150.114 ps
     - ``u_arb.joint_rdata[85]$_DFF_P_``
     - 139.377, 160.853 ps

The differences between the two registers' arrivals match the check's
offsets to 0.001 ps. OpenROAD read the layout tool's register within 0.1 ps
of the layout tool's own figures (``u_desp.soft_scale[1]`` at 234.850 and
275.852 ps), so the miss comes from the choice of register.

The register is chosen by the midpoint of its early and late arrival. Near
the mean the midpoints lie close together, but the spread between early and
late arrival does not. At SS 18 registers lie within 0.01 ps of the mean,
with late arrivals from 275.734 to 277.297 ps, and at FF 13 registers, from
160.757 to 161.921 ps. The two tools differ by more than 0.01 ps in two ways.
The layout tool's session counts the ten SRAM clock pins into the mean,
because the sign-off command's SDC script drops macros by their ``is_macro``
property, which the layout tool gives as 0 for the SRAMs. That lowers its
mean by 0.053 ps at SS and 0.030 ps at FF. Its arrivals at the 12,250
registers also differ from OpenROAD's by up to 0.07 ps at SS and 0.10 ps at
FF, so by our count from its arrivals it would still have picked a third
register in each corner without the SRAMs. On route 8 the two picks happened
to lie within 0.311 ps of each other.

The fix is in ``flow/handoff_sdc.tcl``. ``make handoff`` now runs it in
OpenROAD, which reads ``final.def`` with the kit's LEFs, the corner's Liberty
and the SPEF, and holds the clock gates' SE pins at 0 before the SDC, as
``checks/port_slack.tcl`` does. The writer itself is unchanged. The timing
hook is not sourced there, since the DEF carries no aim. The timing models
and the timing reports still come from the layout tool.

``make handoff`` and ``make handoff-sdc-check`` ran on the route 9 copy
without rebuilding the layout, and ``make views`` renewed the committed SDCs
and summaries (flow of 134f3a9, views in 205c1d8). The abstract and the three
timing models came out byte for byte as before.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Endpoints
     - Before (release 1.1), over 0.5 ps
     - Before, largest difference
     - After (134f3a9), largest difference
   * - func, SS
     - 421
     - 211
     - -0.570 ps (setup at ``renc_tready``)
     - +0.001 ps (setup at ``scan_out[5]``)
   * - func, FF
     - 421
     - 421
     - +1.508 ps (setup at ``scan_out[12]``)
     - -0.001 ps (setup at ``scan_out[0]``)
   * - shift, SS
     - 422
     - 211
     - -0.570 ps (setup at ``scan_out[15]``)
     - +0.001 ps (setup at ``scan_out[14]``)
   * - shift, FF
     - 422
     - 422
     - +1.509 ps (setup at ``scan_out[11]``)
     - +0.001 ps (setup at ``scan_out[11]``)

The check now ends ``sdc_compare: pass, 1686 endpoints within 0.5 ps,
largest difference 0.001 ps``, which is the rounding of the delays to
0.001 ps. ``make handoff-sdc-fault`` still fails as it must::

    sdc_compare: FAIL func_SS: setup at u_rx.beat_data[0]$_DFF_P_/D (from smp_tdata[0]) has 412.114 ps under the flow's SDC and 407.114 ps under the standalone one
    sdc_compare: FAIL 67 endpoints differ by more than 0.5 ps or are missing

The sign-off command's rebuilt check (``build/signoff/rebuilt``) found all
12 committed views equal to the ones just built. In the renewed summaries the
hold of ``smp_tdata[23]`` at FF reads +1.4 ps instead of -0.1 ps, since the
new reference's early arrival is 1.493 ps later.

The rest of ``checks-faults``, the other own checks and the sign-off
command's timing checks were not run again, since none of them reads the
standalone SDC. The sign-off command extracts its own parasitics and may pick
yet another reference register, so the standalone SDC matches the project's
SDC on the flow's SPEF, which is what the check holds.
