# Full core synthesis after the reduced configuration's new parameters

The RTL gained two parameter values for the reduced block: `MUL_STAGES` of 0 (no multiplier, a multiply is an
unknown instruction) and `REQUEST_FIFO_BITS` (log2 of the request FIFO's depth, 2 by default). Their defaults must
leave the full core exactly as frozen, so the full configuration was synthesized again with the stock flow's
synthesis step (`run_flow.py --config full --until synth`, a work folder at the same depth as the baseline's, since
the netlist's `src` attributes carry relative paths).

| netlist | SHA-256 |
|---|---|
| baseline s10, `1_2_yosys.v` | e3aaa0ad69aedb458fd7941b854d67d7fac721183ef6d9bf45ed0fde15e58f36 |
| new RTL, same synthesis step (248 s) | e3aaa0ad69aedb458fd7941b854d67d7fac721183ef6d9bf45ed0fde15e58f36 |

The first try made a multiply illegal by adding `MUL_STAGES > 0 &&` to the decode expression. Its netlist differed
from the baseline in structure (ABC mapped the changed input to about 90 more wires), while the multiplier and FIFO
changes alone matched once the `src` attributes were left out. Decode now compares `funct7` against a localparam
that holds the multiply's code, or 0 without a multiplier, which elaborates to the same constants. The `src`
attributes also carry line numbers, so the edits keep every line that the netlist cites where it was.

`run_flow.py` now lets the stages after synthesis follow the synthesized netlist and the configuration's own
settings files, not the RTL text, so this change kept the frozen baseline's stages without a rebuild. The reduced
configuration synthesizes to 9,885 cells (2,127.5 um2) against 16,737 before.
