# Referenced banks at 2.5 V on the full design

nextpnr refuses SSTL18_I in a bank that also holds 2.5 V outputs, and it writes a bank with only
SSTL18_I inputs as 1V8. The flow now places and routes the node inputs of banks 2, 3, 6 and 7 as
LVCMOS25 from a derived LPF, and `scripts/vref_config.py` sets the referenced receivers, the VREF
pins and BANK.VCCIO 2V5 with BANK.VREF ON in nextpnr's text configuration before `ecppack`.

## Runs

Both runs used one netlist, synthesized with `make BUILD=build/vref synth` from the RTL of commit
738822e, seed 1, `--placer static --threads 1` and the pre-placement script of that commit. Each
took 31 min 36 s on the shared machine (SA placement 376 s, router 1226 s).

| Run | LPF given to nextpnr |
|---|---|
| A, before | `constraints/merger.lpf` of 738822e (nodes 0 to 2 on SSTL18_I, nodes 3 and 4 on LVCMOS25) |
| B, with the step | `merger_pnr.lpf` derived from the new `constraints/merger.lpf` (nodes 0 to 4 on SSTL18_I, all placed as LVCMOS25) |

Run B was `make BUILD=build/vref PRE_PLACE=<copy of constraints/core_dsp.py at 738822e> pnr-only`.
The commands of `make bitstream` after `pnr-only` were then run by hand, because the synthesis
stage had meanwhile been rebuilt from other uncommitted RTL and `make bitstream` would have placed
and routed again.

## Results

The two timing reports (`report.json`) are identical byte for byte, so the I/O type of the node
inputs does not enter nextpnr's placement, routing or timing. The two text configurations differ
only in the I/O settings.

| Clock | Target MHz | Run A | Run B |
|---|---|---|---|
| clk_core | 80 | 114.88 | 114.88 |
| clk_bunch | 40 | 149.72 | 149.72 |
| clk_link | 120 | 159.97 | 159.97 |
| clk_node[0..7], worst | 80 | 121.37 | 121.37 |
| clk_eth_rx | 125 | 215.05 | 215.05 |
| clk_eth | 125 | **104.11** | **104.11** |

```
ERROR: Max frequency for clock     'clk_eth': 104.11 MHz (FAIL at 125.00 MHz)
Info: 1.62 ns logic, 7.98 ns routing
Info:   clk-to-q  0.46  0.46 Source ethernet.u_readout.fill_slot_TRELLIS_FF_Q.Q
Info:                          Sink ethernet.u_readout.stage.0.24$DPRAM_COMB3.WRE
```

clk_eth fails in both runs alike, on the readout stage's write enable, so the failure belongs to
this netlist and seed and not to the I/O step. Run 5 in `runs/pnr/README.md` (commit 1143e17)
met 126.8 MHz on seed 1.

| Check on the image | Result |
|---|---|
| `vref_config.py`, run B | banks 2 and 3 with 17 inputs each, bank 6 with 34, bank 7 with 17, all set |
| `check_vref.py` on `ecpunpack` of the packed image, run B | pass, 89 PIOs in 29 tiles compared bit by bit |
| `check_vref.py` on the image of run B packed without the step | fail, 124 errors (BANK.VREF OFF in all four banks, VCCIO unset in banks 6 and 7, every node input tile) |
| `check_vref.py --banks 6,7` on the image of run A | fail only on BANK.VCCIO 1V8, the input tiles match bit by bit |
| configuration of run B after the step against run A | same in banks 6 and 7 except BANK.VCCIO, the rest is nodes 3 and 4 and the VREF settings of banks 2 and 3 |

The compressed image of run B is 1,241,383 bytes.

## Not checked

The timing-driven flow was not repeated on seeds 2 to 4. The crossing check of `pnr-only` did not
run on its own terms, because `scripts/check_crossings.py` in the working tree was being changed
at the time and could not parse the report. Nothing was checked on hardware, and the receiver's
behaviour at VCCIO 2.5 V rests on the data-sheet assumption in the specification.
