# Wire RC correlation

The header parser's period search ended every point 1.4 to 2.4 ns below the
flow's own setup figure after extraction, with up to 83 slews over the slow
corner's 2.507 ns limit and loads up to 434 fF against 300 fF (run record
"Header parser period search"). The worst nets were long wires on weak
drivers, for example `_33873_` (an `sg13g2_nand4_1` 600 um from its one load)
and `u_classifier.u_stats.ram_address[2]`, whose driver's slew was 0.80 ns
under the placement estimate and 3.74 ns under sign-off's extraction.

## What was compared

`flow/correlate_rc.tcl` was run on the final database of the 36 ns point
(checkout 2dda603) with sign-off's slow-corner SPEF of that database. It wrote
one row for each of the 32,593 signal and clock nets: the wire capacitance and
resistance under the flow's placement estimate and under its global-route
estimate (after a fresh global route with the flow's layer adjustments), the
extracted ones, and each net's detailed-route length on each layer and via
count.

Against the extraction, the kit's wire RC script (the flow's default) gave:

| extracted wire capacitance | nets | kit global-route estimate / extracted |
|---|---|---|
| 1 to 2 fF | 12,088 | 2.394 |
| 4 to 8 fF | 4,095 | 1.248 |
| 16 to 32 fF | 3,143 | 0.968 |
| 64 to 128 fF | 1,245 | 0.583 |
| 128 to 256 fF | 523 | 0.563 |
| 256 fF and over | 32 | 0.603 |

Long nets run mostly on Metal4 and Metal5, and the kit gives Metal5 0.086
fF/um where the extraction gives 0.223 fF/um. The repair therefore saw the
long nets at about 0.56 of their capacitance, left them on their weak
drivers, and the slews and delays came back at sign-off.

## The fit

`scripts/correlate_rc.py` fitted per-layer capacitance by least squares over
the signal nets, and per-layer and per-via resistance over the 16,924 two-pin
signal nets, and wrote `flow/rc_correlated.tcl` (the kit's script first, then
the fitted values):

    python3 scripts/correlate_rc.py TABLE $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl flow/rc_correlated.tcl

| layer | capacitance, kit (fF/um) | fitted | resistance, kit (ohm/um) | fitted |
|---|---|---|---|---|
| Metal2 | 0.169 | 0.173 | 2.535 | 0.444 |
| Metal3 | 0.183 | 0.208 | 1.543 | 0.442 |
| Metal4 | 0.166 | 0.207 | 0.631 | 0.437 |
| Metal5 | 0.086 | 0.223 | 0.684 | 0.440 |
| Via1 to Via4 | | | 2.0 ohm a via | 20.0 ohm a via |
| placement estimate, signal wire | 0.173 | 0.220 | 2.073 | 3.963 |
| placement estimate, clock wire | 0.145 | 0.192 | 2.486 | 1.814 |

The resistance fit is exact to 0.1% (median), because sign-off's extraction
gives every routing layer the same sheet resistance and every via 20 ohm.
Rerunning the same comparison with the fitted script gave, by extracted
capacitance:

| extracted wire capacitance | global-route estimate / extracted | placement estimate / extracted |
|---|---|---|
| 1 to 2 fF | 2.503 | 1.237 |
| 16 to 32 fF | 1.139 | 1.068 |
| 32 to 64 fF | 1.061 | 1.030 |
| 64 to 128 fF | 0.992 | 0.952 |
| 128 to 256 fF | 0.992 | 0.888 |
| 256 fF and over | 1.023 | 0.631 |

The long nets, which set the slews and the slow paths, are now within 1% at
global route. Short nets stay pessimistic at global route, as they were. The
placement estimate still takes the largest nets low, which the repair at
global route then sees.

That check routes the final database globally again, with the detailed
routes in place, and it overstates how well the flow's own global route
predicts the final wire. On the 28 ns point of the next search round,
`net3670` came to 117 fF under a fresh global route of the database after
the flow's global-route stage, and to 446 fF extracted, because the detailed
router took it over 2,097 um against a Steiner estimate of about 480 um. The
per-unit values hold, since they were fitted to detailed-route lengths, but a
net that the detailed router detours still reaches sign-off far above what the
flow's repair saw (run record "Header parser period search").

The placement estimate's resistance, 3.96 ohm/um, is the length-weighted ratio
over the two-pin nets, whose vias dominate on short nets. A long net sees
about 0.45 ohm/um and a via every few hundred microns, so the placement-stage
estimate is pessimistic on long wires, and on the 28 ns point the repair after
the clock tree worked against a slack of -1.116 ns that global route then
showed as +0.373 ns.

## Use

The header parser's flow sets `LAYER_PARASITICS_FILE` to the fitted script,
so the flow's estimates and repair from floorplan to global route use it, and
the Tcl layer's corner processes take the same file. The kit's script still
serves the flow's detailed-placement stage, which sources it by path, and the
packet buffer's two revisions, which are frozen on it.
