# Tool leakage figure against the judge's, on the frozen baseline

The tool's Liberty sum at TT read 12.4% above the judge's leakage on the full-size baseline (100.08 against
89.00 uW, standard cells only). We took the judge's own per-instance figures (`power/instances.tsv` of run
cpu_core-start) and recomputed each from the Liberty `when` groups and the pin duties of the judge's workload
simulation (`activity/activity.tcl`). All 42,172 cells matched, to 8e-6 nW at worst. The judge weights each
state by the product of the duties of the pins it names, treated as independent, and ignores the unconditional
group where states exist. For a combinational cell the listed states are only those where the output agrees
with the inputs, so the weights add up to less than one whenever pins toggle.

| cells | count | tool (uW) | judge (uW) | gap from weights below one | gap from states below the mean |
|---|---|---|---|---|---|
| clock tree | 890 | 5.63 | 2.82 | 2.82 (weights add to 0.5) | 0 |
| combinational | 36,669 | 73.69 | 66.00 | 5.01 (mean weight sum 0.908) | 2.68 |
| registers | 4,613 | 20.76 | 20.19 | 0 | 0.57 |

| rule for the tool's figure | sum (uW) | against the judge |
|---|---|---|
| mean of the Liberty states (before) | 100.08 | +12.4% |
| judge's rule with every pin at duty 0.5 | 59.86 | -32.7% |
| mean of the states, clock pins at duty 0.5 (now, commit 5b911a5) | 97.26 | +9.3% |
| OpenSTA's default activity propagation | 90.44 | +1.6% |
| the judge's own duties from its start run | 89.00 | exact |

The remaining difference needs the workload's pin duties, which the tool does not have, so the 1% agreement is
not reached. The tool now weights only cells whose state pins all sit on clock nets (duty 0.5). Clock cells are
never edited, so no decision changed.

Ranking. Over the 9,918 flavor steps on the baseline the tool's and the judge's savings have a Spearman rank
correlation of 0.955 per master (103 masters) and 0.956 per instance, and 8.0% of master pairs change order. The
largest flip with many cells on both sides is NAND2x1_SL (74 cells, 7.69 against 5.83 nW by the judge) with
OR4x1_SL (80 cells, 7.61 against 18.16 nW). The tool's best 500, 1,000, 2,500 and 5,000 moves take 89%, 95%, 97%
and 99.8% of the best judge saving of the same number of moves. A full-size pass takes nearly every step, so little
is lost there, but a block with little slack could lose up to about 11% of what it could save. OpenSTA's default
duties would give 0.991 and 3.4% flips.

The figures were computed offline from the survey's design graphs (scripts not kept in the repository); no pass
or survey was run with the new figure.
