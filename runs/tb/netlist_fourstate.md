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
one. Synthesis took 2 min 18 s. The target then runs the cases `smoke`, `registers` and `readout`
on the netlist, each checked against the reference model as on the RTL.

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
counter flops, because a force on the net alone would be lost when it is released. One clock edge
after a copy the probe prints the count, and it stops the run if the copy was lost. The collision
counters of `ram_sdp` read zero, so `late_frame` cannot run on the netlist. The script fails when
a probed name or a counter flop is missing, or when the counter flops do not share one clock
(checked on a netlist with `\clocks.align_word` renamed, and on one with a counter flop moved to
`\clocks.eth_clock`).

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

`ethernet.restarting` should have fallen once `tb_host.svh` forced the probe
`ethernet.startup_count` to 1249998, 20 us after `rst_eth` fell. The probe maps each of the 21
flops to the right bit of the count, and the same probe on a yosys netlist of the counter alone
let `restarting` fall within 100 ns of the force, so the cause was not found in that run. It is
described in the next section.

### Host cases

The host could not open a session on the netlist because the shortened start-up hold never took
effect there. `tb_host.svh` forced `ethernet.startup_count` exactly 20 us after `rst_eth` fell.
`rst_eth` falls at a rising edge of `clk_eth`, and 20 us is 2500 periods of 8 ns, so the force
came in the time step of a rising edge. On the RTL a force on the register wins over its own
update in that step. On the netlist the probe copies the count into the 21 flop outputs with
blocking assignments, and the flops' own update at that edge, computed from the count before the
copy, was applied after it and overwrote it. The hold then ran its full 10 ms, longer than the
earlier readout run reached. In a small netlist of the counter alone, driven by a plain testbench
clock, the copy at an edge came before the flops sampled their inputs and survived, which is why
that earlier test passed.

To show this, the netlist of commit 738822e was built with the probe check described above and
with a plusarg, not committed, that delays the force. With the force at the edge, the check
stopped the `registers` case.

```
netlist_probes: startup_count 1249998 copied at 25068.000 ns, clock edges at 25068.000 and 25076.000 ns, reads 2499 at 25077.000 ns
[25077000] %Fatal: merger_top_probed.v:913804: Assertion failed in tb_top.dut.ethernet: netlist_probes: the copy of startup_count was lost
```

With the force 4 ns later the copy held, and the host opened its first session at the same time
as on the RTL.

```
netlist_probes: startup_count 1249998 copied at 25072.000 ns, clock edges at 25068.000 and 25076.000 ns, reads 1249999 at 25077.000 ns
  66532.000 ns: host opened session 1
```

The design is not at fault. Once the count is in the flops, the netlist ends the hold at the same
cycle as the RTL. `tb_host.svh` now waits for the next falling edge of `clk_eth` after the 20 us
and forces the count there. The forced value stays in the register until the next rising edge in
both versions, so the RTL hold ends at the same cycle as before. The RTL `registers` case printed
the same log with the old and the new force, and the RTL cases of `tests/cases/smoke.list` pass
with the new one. The probe check stays in, so a lost copy stops the run instead of leaving the
host waiting.

`make tb-netlist` was run on commit 738822e with the changed `tb_host.svh`, `netlist_probes.py`
and `mk/tb.mk`, with `-j 3` for Verilator. It took 39 min 0 s, of which synthesis took 3 min 50 s
and the testbench build 30 min 32 s, and the three cases ran side by side. The netlist has 72475
cells (29414 LUT4, 38440 TRELLIS_FF, 88 DP16KD).

```
tb_top: 10927 records, 8799 good, 951 flagged, 0 wrong, 0 bad CRC, 0 clock-lane errors, 0 cut by resets, 53 accepts
RESULT registers PASS
  228 datagrams, 225 good, 1 flagged, 2 no data, 0 wrong, 10 accepts without a datagram
tb_top: 46182 records, 43592 good, 1413 flagged, 0 wrong, 0 bad CRC, 0 clock-lane errors, 1 cut by resets, 238 accepts
RESULT readout PASS
3 passed, 0 failed
```

| Case | Records | Wrong records | Datagrams | Wrong datagrams | Simulated | Run time |
|---|---|---|---|---|---|---|
| `smoke` | 4054 | 0 | none | | 231 us | 33 s |
| `registers` | 10927 | 0 | none, 50 register replies | 0 | 338 us | 53 s |
| `readout` | 46182 | 0 | 228 (225 good, 1 flagged, 2 no data) | 0 | 1 ms | 4 min 29 s |

| Run | Host session | Checked | Result |
|---|---|---|---|
| `readout`, force at the edge, earlier netlist | never, 1301 OPENs answered restarting | 337391 records, no datagram | time-out |
| `registers`, force at the edge | never | stopped at 25.077 us by the probe check | fail |
| `registers`, force at the falling edge, `make tb-netlist` | at 66.532 us | 10927 records, 50 replies | pass |
| `readout`, force at the falling edge, `make tb-netlist` | at 66.532 us | 46182 records, 228 datagrams | pass |

The read path of the 36-bit pipeline tiles is now checked on the netlist, for the 228 datagrams
of the `readout` case.

The RTL and the netlist give different counts for the same case (the RTL `readout` case has 222
datagrams and 237 accepts against 228 and 238). This comes from the testbench. The collision
model of `ram_sdp`, which only the RTL has, draws its bit masks from `$urandom`, and Verilator
gives that call one random stream with the accept draws of `tb_clocks.sv` and the frame errors
of `node_model.sv`. With the draw replaced by a fixed mask in a scratch copy, the RTL logs of
`registers` and `readout` equal the netlist logs line for line. The one line left over is an
`led` value of `1000` for zero time at 0 ns on the RTL, where Verilator starts every register at
zero, while the TRELLIS_FF model starts each flop at its set or reset value.

Not checked on the netlist are the full 10 ms hold, which the force always skips, and
`late_frame`, which needs the collision counters.
