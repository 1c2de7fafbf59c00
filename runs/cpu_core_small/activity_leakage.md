# Tool leakage with the workload's duties, on the reduced start

Without a workload the tool knows the duty of clock pins only, so its standard-cell leakage at TT read 7.5% above
the judge's on the reduced start. With `power.activity` set to the judge's own duties of that start, the two agree
to 0.0001 nW, and every one of the 10,283 standard cells agrees to 4e-6 nW, which is the rounding of the duties
to six digits in the judge's file. The code is that of commit 6870fe0.

## Inputs

The CI rehearsal at commit 9e01ce5 built the reduced start (10,283 standard cells at 1000 ps, as in
`runs/cpu_core_small/ci_start.md`) and ran the judge on it (run cpu_core_small-start). We copied the start's
database, netlist and SPEF, and the judge's run folder, into our build folder. The two configurations are copies of
`tests/cases/cpu_core/strathspey_small.toml` with the paths moved to those copies, and the second adds

    [power]
    activity = "activity_sta.tcl"

The judge's power check simulates its workload on the netlist and writes every pin's toggle rate and duty to
`activity/activity.tcl` as `set "::so::activity(PIN)" {RATE DUTY}`, with `.` between the instance and the pin.
`check` refuses that form (`activity.tcl:1: set is not read (only set_power_activity)`, exit 2), so we turned
it into OpenSTA commands, with escaped brackets and `/` before the pin, and the ports as `-input_ports`:

    import re, sys
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(sys.argv[1]):
        found = line_form.match(line.strip())
        if found is None:
            continue
        name = re.sub(r"\\(.)", r"\1", found.group(1))
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        if "." in name:
            instance, pin = escaped.rsplit(".", 1)
            print(f"set_power_activity -pins {{{instance}/{pin}}} -duty {found.group(3)}")
        else:
            print(f"set_power_activity -input_ports {{{escaped}}} -duty {found.group(3)}")

All 36,226 lines of the judge's file were converted, for example

    set_power_activity -pins {u_core.u_bus_interface.bus_req_addr\[0\]$_DFFE_PP_/D} -duty 0.0008088

## Runs

    CPU_CORE_PERIOD_PS=1000 python3 -m strathspey check small_activity.toml
    CPU_CORE_PERIOD_PS=1000 python3 -m strathspey survey small.toml --out survey_plain
    CPU_CORE_PERIOD_PS=1000 python3 -m strathspey survey small_activity.toml --out survey_activity
    python3 -m strathspey figures judge-start/report.json

`check` found every name and ended with

    activity .../activity_sta.tcl (tcl, SHA-256 3e637589deb4): 36226 names, 36226 found in the design, 35759 state pins with a duty from the file, 10283 instances weighted by their states

| figure | standard-cell leakage at TT (nW) | against the judge |
|---|---|---|
| judge, `leakage` of run cpu_core_small-start | 16,695.39 | |
| survey without `power.activity` | 17,954.85 | +7.54% |
| survey with `power.activity` | 16,695.39 | +0.0000007% |

| survey figure | without | with |
|---|---|---|
| SL leakage (744 cells, nW) | 9,447.1 | 8,584.8 |
| L leakage (2,391 cells, nW) | 7,612.0 | 7,308.3 |
| R leakage (7,148 cells, nW) | 895.8 | 802.3 |
| one flavor step on every cell whose step fits alone (nW) | 11,115.5 | 10,397.5 |
| the same, share of standard-cell leakage | 61.9% | 62.3% |

To see where the figures agree, we computed each cell's leakage with the engine from the survey's design graphs and
set it beside the judge's `power/instances.tsv` (a script kept outside the repository). Without the duties the
largest difference of one cell was 17.5 nW, and by master OA211x2_ASAP7_75t_SL read 185 nW high over 56 cells and
DFFHQx4_ASAP7_75t_L 161 nW over 1,141. With them the largest was 0.000004 nW.

## A configuration without a workload

A configuration without `[power]` gives the same results as before. On the tiny fixture we ran the pass of the user
guide with the code before the reader (commit a8dc4fa) and with commit 6870fe0. With `tests/cases/tiny/tiny.toml`
as committed (15 rounds) both stop in round 5, exit 1, with

    strathspey: failed: round5: 1 endpoints or pins under their floors and nothing left to revert (first zero$_DFF_PN0_/D at func_TT, setup)

and every file in their `work` folders is equal byte for byte, but for the load times in the workers' `load.json`,
the output folder that their `worker.log` names and the times of day in `progress.log`. The reader has no part in that stop. The func_TT scene's worst endpoint
(`zero$_DFF_PN0_/D`, 272.2253 ps at the start) still reads 272.2252 ps after round 5's moves and six older ones are
taken back, and the scene's setup WNS is held without tolerance, so nothing is left to revert. It was not fixed
here. With a copy
of the configuration limited to 4 rounds both passes finish with one routing round (standard-cell leakage 5,018.1 to
4,384.8 nW). Their `changes.tcl` (SHA-256 2e8c860b548a...), `report.tsv` (97c0108a40cf...), `final.v` and
`final.def` are equal byte for byte (`cmp`), and so is `summary.json` but for the times and the log's output
folder.

The same 4-round copy with a SAIF file of made-up duties on all 1,254 nets of the tiny block (every name found,
1,112 instances weighted) ran to its end and wrote `activity` into `summary.json`. It kept 39 flavor steps and no
geometric edit, so it had no routing round, where the run without duties kept 87 edits. The decisions differ
because the moves are ranked by the weighted leakage. Run twice, it gave the same change list and report byte for
byte.

## Not checked

- No pass on the reduced or full-size core ran with `power.activity`, and the judge did not judge a pass that used
  it. A pass keeps every pin's function, and the judge's simulation has no cell delays, so the start's duties should
  hold for the output, but that was not measured.
- No full-size survey ran with the duties of the baseline's judge run.
- The converted file was read only by the tool, not by OpenSTA.
- No SAIF from a simulator was read. The SAIF reader was tried on hand-written files and the made-up file above.
- A duty that the file gives to a driver alone does not reach the loads on its net. The judge's file names every
  pin, so this did not show here.
