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
one. Synthesis took 3 min 27 s.

| Cell | Count |
|---|---|
| LUT4 | 29504 |
| TRELLIS_FF | 37658 |
| CCU2C | 3674 |
| TRELLIS_DPR16X4 | 499 |
| DP16KD | 88 |
| MULT18X18D | 50 |
| IDDRX1F | 133 |
| DELAYF | 128 |
| All cells | 71777 |

The top-level testbench reads internal signals of `merger_top` by name, such as
`clocks.align_word`, `inputs.u_aligner.margin_min` and `inputs.g_node[5].u_node.rst_node`, and
it forces `ethernet.startup_count`. The flattened netlist keeps these as escaped names
(`\clocks.align_word`), so `tb/fourstate/netlist_probes.py` adds generate blocks with the
hierarchical names that the testbench uses. A count forced onto the probe is copied into the 21
counter flops, because a force on the net alone would be lost when it is released. The collision
counters of `ram_sdp` read zero, so `late_frame` cannot run on the netlist. The script fails when
a probed name or a counter flop is missing (checked on a netlist with `\clocks.align_word`
renamed).

The DP16KD model in `sim/ecp5/` does not declare the pin routing, `INITVAL_*` and `WID`
parameters that yosys writes on every DP16KD, and Verilator stops with an internal error
(`V3Param.cpp:1073: Parameter not found in sub-module`). The script removes them after checking
that the routing is the identity and the contents are empty, and fails otherwise (checked with
one `ADA0MUX` set to `INV`). `cells_sim.v` itself is not read, because its DP16KD is an empty
black box that would hide the model. Its included files (`common_sim.vh`, `ccu2c_sim.vh`) are read
instead, with `simcells.v` for the `$_TBUF_` of MDIO.

| DP16KD use | Width | Write mode | Tiles |
|---|---|---|---|
| node spy memory | 9 | READBEFOREWRITE | 32 |
| node playback memory | 9 | READBEFOREWRITE | 32 |
| readout pipeline | 36 | | 20 |
| readout FIFO | 18 | NORMAL | 2 |
| Ethernet reply cache and receive slots | 9 | NORMAL | 2 |

Verilator built the testbench on the netlist in 18 min 34 s with `-j 6`, with a peak of 3.0 GB.
The smoke case then stopped at time zero, so no record was checked:

```
%Fatal: DP16KD.v:140: Assertion failed in tb_top.dut.readout.u_pipeline.g_inferred.memory.0.0: DP16KD tb_top.dut.readout.u_pipeline.g_inferred.memory.0.0: only the 9 and 18 bit modes are modelled
0 passed, 1 failed
```

| Run | Records checked | Wrong | Result |
|---|---|---|---|
| smoke on the netlist | 0 | | fails, no 36-bit DP16KD model |

The model in `sim/ecp5/` covers only the 9 and 18 bit modes. Yosys maps the readout pipeline
memory (`readout.u_pipeline`, 20 tiles) in the 36-bit mode, with the write on port A, the byte
enables on `ADA0` to `ADA3` and `WEA` tied high. The netlist smoke test stays in the known issues
until the model covers that mode with its own test. The 64 READBEFOREWRITE tiles run in the
model, which reads the old word before every write on either port.
