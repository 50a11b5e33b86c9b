# setup_paths.py

## 1 Analysis

`setup_paths.py` reads the routed SDF that nextpnr-ecp5 writes with `--sdf` and
lists the worst setup endpoints of one clock. It uses the SDF reader and the
clock tracing of `check_hold.py`. Every delay is taken at the largest value of
its triple, and the setup limit is the largest of the SETUPHOLD lines of a data
pin. Only paths launched and captured by the named clock are timed.

Slack is taken with the latest launch clock and the earliest capture clock, and
the spread of the clock path shared by both is credited back, as in the hold
check. nextpnr ignores skew on a global clock network. The SDF gives every DCCA
output connection 0 ps, so every core_clk pin sees the same clock arrival and
both conventions give the same slack. The data delay of the worst path then
equals the critical path delay that nextpnr reports.

## 2 Use

The options are listed in the following table.

| Option          | Default              | Meaning                                                      |
|-----------------|----------------------|--------------------------------------------------------------|
| `SDF`           |                      | routed SDF of one run                                        |
| `--clock NAME`  | `$glbnet$core_clk`   | root pin (`clocks.core_pll/CLKOP`), global net or DCCA name |
| `--period NS`   | 8.333                | clock period in ns                                           |
| `--paths N`     | 60                   | worst endpoints listed and traced                            |
| `--group N`     | 100                  | worst endpoints grouped by name stem                         |
| `--report JSON` |                      | nextpnr report whose critical path is compared               |
| `--self-test`   |                      | runs the cases of `tests/cases/setup_paths`                  |

A run on the full design (100 MB of SDF) takes about 25 s and 0.8 GB.

```
python3 scripts/setup_paths.py build/pnr/seed1/routed.sdf --report build/pnr/seed1/report.json
```

## 3 Report

The report lists the worst endpoints with slack, data delay, its route and
logic parts, the logic levels, the launch register and the endpoint pin. The
grouping table merges endpoints whose instance names share a stem, which is the
name with bit indices and the suffixes of synthesis and packing removed, so a
bus shows as one row. A count of endpoints by slack bin and the traced path of
each listed endpoint follow.

Stems come from synthesis names, and synthesis names a register after a net
that it drives or that drives it. A stem can therefore name a neighbouring
signal. The `src` attribute of the cell in the routed JSON gives the RTL line.

## 4 Limits and exit status

Paths between clocks are left to the crossing check. The SDF has no arc from
the write clock to the output of a distributed RAM, so paths through its stored
data are not timed, while its read address and write inputs are.

The exit status is 1 for a missing or unparsed SDF, an unknown clock, a
combinational loop or a clock without any timed endpoint. It is 0 after a
complete report, also with negative slack.
