# Four-state run and netlist smoke test

## Four-state run

`make tb-fourstate` simulates `merger_top` under Icarus 13.0 (`iverilog -g2012`) with the cell
models of `sim/ecp5/`, `SIMULATION` defined and `WINDOW_CYCLES` at 2500, as in the top-level
testbench. The testbench (`tb/fourstate/tb_fourstate.sv`) drives the bunch clock, the 25 MHz
oscillator, the RGMII receive clock with the receive side idle, a BCR for BCN 0 (machine crossing
3000), an accept every 211 crossings and eight nodes. Each node sends good frames with a correct
CRC and BCN, back to back, 240 ns after their crossing, in the cabled phase order of the top-level
testbench. The Ethernet start-up hold is shortened to 20 us with the same force as in `tb/top`.

The board reset is asserted at 10 ns and released at 1 us. The check starts once all four LEDs
are lit and `phy_reset_n` is high, which happened at 65.132 us. From then on every value that a
port takes is checked for X and Z, for 60 us (2400 crossings). `mdio_out` and `mdio_enable` are
read inside `merger_top`, and `mdio` carries the board pull-up.

| Port | Changes checked | First unknown |
|---|---|---|
| `link_data` | 27149 | none |
| `link_clk` | 4796 | none |
| `rgmii_txc` | 15001 | none |
| `rgmii_tx_ctl` | 1 | none |
| `rgmii_txd` | 1 | none |
| `mdc` | 1 | none |
| `mdio` | 1 | none |
| `mdio_out` | 1 | none |
| `mdio_enable` | 1 | none |
| `phy_reset_n` | 1 | none |
| `led` | 2 | none |

```
tb_fourstate: checked from 65132.000 ns to 125133.000 ns, crossings up to 5005, 24 accepts, 1987 good events
11 passed, 0 failed
```

All eight receivers locked by 70 us, and 1987 events reached the core with a good verdict after
the BCR at 75 us. The run takes 1 min 44 s. Every output port is treated as a control output,
and none needed an exception.

Before the check starts, three ports are briefly unknown. `led[2]` (`link_aligned`) is X from
1.032 us to 1.0445 us, and `rgmii_tx_ctl` and `rgmii_txd` are X from 1.060 us to 1.076 us. These
come from registers with a synchronous reset whose clock has not yet run after the PLL model
started. On the device every register starts at its configured value, so these are an artefact
of the four-state model.

The first version held `board_reset_n` low from time zero. The reset synchronizer of the
Ethernet domain then never saw an edge, and `node_arst` in `timing_control` stayed X for the
whole run, so the receivers never left reset and `locked` read `xxxxxxxx`. `node_arst` is set only
synchronously, by `board_rst_eth` in the Ethernet clock, and the Ethernet PLL is held in reset by
the same board reset. The register is therefore set only in the two Ethernet cycles after the PLL
starts, while the synchronizer still holds `board_rst_eth`. The testbench now asserts the reset
at 10 ns. The RTL was not changed.

The transmit side of RGMII and the MDIO pins stayed idle for the whole interval. No register
request was sent, and no readout datagram left the board for the 24 accepts, so only their idle
values were checked.

`make tb-fourstate-fault` forces X for 100 ns onto `link_aligned` and then onto the register
behind `phy_reset_n`, 1 us into the checked interval. Each run must fail on the matching port.

| Planted fault | Caught on | Result |
|---|---|---|
| `clocks.link_aligned` = X | `led` (`1x11` at 66.133 us) | pass |
| `ethernet.phy_rst_n` = X | `phy_reset_n` (`x` at 66.133 us) | pass |

## Netlist smoke test

`make tb-netlist` synthesizes `merger_top` with the commands of `make synth`, except that
`read_slang -G WINDOW_CYCLES=2500` sets the qualification window of the top-level testbench,
and writes `build/release/netlist/merger_top.v` with `write_verilog -noattr`. The value is read
from `tb/top/tb_pkg.sv`, and the netlist stops the simulation if the testbench asks for another
one. Synthesis took 2 min 18 s.

| Cell | Count |
|---|---|
| LUT4 | 29292 |
| TRELLIS_FF | 37698 |
| CCU2C | 3674 |
| TRELLIS_DPR16X4 | 499 |
| DP16KD | 88 |
| MULT18X18D | 50 |
| IDDRX1F | 133 |
| DELAYF | 128 |
| All cells | 71605 |

The top-level testbench reads internal signals of `merger_top` by name, such as
`clocks.align_word`, `inputs.u_aligner.margin_min` and `inputs.g_node[5].u_node.rst_node`, and
it forces `ethernet.startup_count`. The flattened netlist keeps these as escaped names
(`\clocks.align_word`), so `tb/fourstate/netlist_probes.py` adds generate blocks with the
hierarchical names that the testbench uses. A count forced onto the probe is copied into the 21
counter flops, because a force on the net alone would be lost when it is released. The collision
counters of `ram_sdp` read zero, so `late_frame` cannot run on the netlist. The script fails when
a probed name or a counter flop is missing (checked on a netlist with `\clocks.align_word`
renamed).

`cells_sim.v` itself is not read, because its DP16KD is an empty black box that would hide the
model in `sim/ecp5/`. Its included files (`common_sim.vh`, `ccu2c_sim.vh`) are read instead, with
`simcells.v` for the `$_TBUF_` of MDIO.

| DP16KD use | Width | Output | Write mode | Tiles |
|---|---|---|---|---|
| node spy memory | 9 | NOREG | READBEFOREWRITE | 32 |
| node playback memory | 9 | NOREG | READBEFOREWRITE | 32 |
| readout pipeline | 36 | NOREG | | 20 |
| readout FIFO | 18 | OUTREG | NORMAL | 2 |
| Ethernet reply cache and receive slots | 9 | OUTREG | NORMAL | 2 |

### 36-bit DP16KD

The first netlist run stopped at time zero, so no record was checked:

```
%Fatal: DP16KD.v:140: Assertion failed in tb_top.dut.readout.u_pipeline.g_inferred.memory.0.0: DP16KD tb_top.dut.readout.u_pipeline.g_inferred.memory.0.0: only the 9 and 18 bit modes are modelled
0 passed, 1 failed
```

Yosys maps the readout pipeline memory as a pseudo dual-port RAM of 512 x 36 on DP16KD with both
data widths at 36. In the netlist every one of the 20 tiles writes on port A in `clk_core` with
`WEA` tied high, `CEA` high and the same write strobe on `ADA0` to `ADA3`. `ADA4` is tied low and
the word address is on `ADA5` to `ADA13`. The tiles read on port B with `CEB` driven by
`readout.entry_read`, `OCEB` high and `RSTB` low.

The model now covers this mode as the ECP5 and ECP5-5G Memory Usage Guide describes it (DP16KD
and pseudo dual-port RAM sections). Port A writes `DIA` as bits 0 to 17 and `DIB` as bits 18 to
35, and `ADA0` to `ADA3` enable the four 9-bit bytes, low byte first. Port B reads the word with
bits 0 to 17 on `DOA` and bits 18 to 35 on `DOB`, and `CEB`, `OCEB`, `RSTB` and `REGMODE_B`
apply to the whole word. A 36-bit port paired with a narrower one stops the simulation at time
zero, because that split is not modelled.

The model also declares every parameter that yosys writes on DP16KD (the `*MUX` pin routing,
`INITVAL_00` to `INITVAL_3F` and `WID`), so the probe script no longer strips them. The
`INITVAL_*` contents are loaded at time zero, 16 words of 18 bits to a value, each in a 20-bit
field. Any `*MUX` value other than the plain pin stops the simulation at time zero. This was
seen to fail with `CLKAMUX` set to `INV` on a readout pipeline tile taken from the netlist, under
both Verilator and Icarus.

`tb/ecp5/dp16kd_test.sv` now has a 36-bit instance wired as synthesis maps it. It checks a word
preset through `INITVAL_3F`, 64 words written with all byte enables, one byte written alone in
each of four words, and an output held while `CEB` is low. `make prims-test` passes 33 of 33 on
Verilator and Icarus (11 tests on each, 11 lints). Three rows were added to
`tb/ecp5/mutants.txt`, and `make prims-mutants` catches 17 of 17.

| Planted fault in `DP16KD.v` | Failing check |
|---|---|
| byte enable `ADA[i / 18]` in place of `ADA[i / 9]` | 36-bit words read back, 4 wrong |
| `DOA` taken from the high half | 36-bit words read back, 64 wrong |
| `INITVAL` read without the 20-bit fields | word 511 preset |

Both `make prims-test` and `make prims-mutants` were run as `tb/ecp5/run_prims.py` with
`--jobs 1`. The netlist build now depends on the models in `sim/ecp5/`, so a change to a model
rebuilds the testbench.

### Results

Verilator built the testbench on the netlist in 21 min 14 s with `-j 6`, and `make tb-netlist`
took 24 min 20 s in all. The smoke case ran 231 us of simulated time in 43 s.

```
tb_top: 4054 records, 2417 good, 460 flagged, 0 wrong, 0 bad CRC, 0 clock-lane errors, 1 cut by resets, 26 accepts
tb_top: smallest phase margin per receiver 3 3 2 2 2 2 1 1 node periods
RESULT smoke PASS
```

| Run | Records checked | Wrong | Result |
|---|---|---|---|
| smoke on the netlist, before | 0 | | fails at time zero, no 36-bit DP16KD model |
| smoke on the netlist, after | 4054 | 0 | pass |
| readout on the netlist | 337391 | 0 | time-out, no host session |

The node latencies, from 12.943 to 14.991 core cycles, equal those of the last RTL smoke run.
The RTL smoke case was not run again against the current testbench, so the counts of good
records and accepts are not compared.

The smoke case has no host, so it does not read the readout pipeline back. To exercise the
36-bit tiles, the `readout` case of `tests/cases/full.list` was also run on the netlist through
`tb/top/run_cases.py` with a limit of 1800 s. It checked 337391 link records up to 8.5 ms of
simulated time, none wrong, and then timed out. The host never opened a session. Every OPEN
from 66.532 us onwards was answered as restarting (1301 times), so no readout datagram was
compared and the read path of the pipeline tiles is still unchecked.

The start-up hold of `eth_port` is the likely cause. `ethernet.restarting` must fall once
`tb_host.svh` forces the probe `ethernet.startup_count` to 1249998, 20 us after `rst_eth` falls,
but the netlist kept answering as restarting. The probe maps each of the 21 flops to the right
bit of the count. The same probe on a yosys netlist of the counter alone, under Verilator 5.046,
lets `restarting` fall within 100 ns of the force. The cause in the full netlist was not found,
and a run with the probe traced is the next step. Until then only cases without a host can run
on the netlist.
