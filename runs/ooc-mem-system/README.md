# Memory system out of context

We placed and routed `mem_system` alone on the LFE5U-85F-8BG381 with the memory clock at 177 MHz (133.333 MHz plus a third), the core clock at 120 MHz (90 MHz plus a third) and the display clock at 100 MHz (74.25 MHz plus a third). The first place and route of the whole image had given the memory clock 76.75 MHz against 133.35 MHz, with the worst path running from a synchronized gray pointer of the mask write FIFO through the FIFO's fetch logic, a row writer level compare, the arbiter, the command decode and both buffer managers in one clock. Out of context the same RTL reached about 80 MHz. After the changes below, every path in the memory system's own files meets 177 MHz on three seeds, and the worst paths left lie inside the buffer manager.

## Commands

The flow's `ooc` target cannot run this unit. Its I/O registers carry `syn_useioff`, which nextpnr can only honour next to a pad, its SDRAM clock comes from an ODDRX1F that must drive a top-level output, and its DQ pins are tristates. We therefore ran the steps directly, with the flow's own synthesis script and the file list `rtl/mem/mem_system.f`, and took those three things out of the netlist before placement. The I/O registers then sit in the fabric, and the forwarded clock and the DQ output enables are not timed.

```
TOP=mem_system FILES=rtl/mem/mem_system.f OUT=$RUN yosys -q -l $RUN/synth.log -c flow/synth.tcl
yosys -q -p "read_json $RUN/mem_system.json; delete t:ODDRX1F t:\$_TBUF_; setattr -unset syn_useioff; write_json $RUN/mem_system_ooc.json"
cat > $RUN/clock.py <<EOF
ctx.addClock("mem_clk", 177)
ctx.addClock("core_clk", 120)
ctx.addClock("disp_clk", 100)
EOF
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $RUN/mem_system_ooc.json \
    --pre-pack $RUN/clock.py --seed $SEED --placer static --threads 1 \
    --report $RUN/seed-$SEED/report.json --detailed-timing-report -l $RUN/seed-$SEED/pnr.log -q
```

Seeds 1, 2 and 3 ran side by side. Tools were Yosys 0.69 with `read_slang` and nextpnr-ecp5 0.11.1. The "before" runs used the RTL as committed, the "after" runs the RTL of this change, and both used the same buffer manager.

## Results

| RTL | Seed | mem_clk (MHz) | core_clk (MHz) | disp_clk (MHz) | Result at 177 / 120 / 100 |
|---|---|---|---|---|---|
| before | 1 | 82.08 | 113.66 | 173.34 | fail, fail, pass |
| before | 2 | 81.15 | 113.13 | 169.29 | fail, fail, pass |
| before | 3 | 78.55 | 117.69 | 175.35 | fail, fail, pass |
| after | 1 | 162.21 | 186.29 | 174.89 | fail, pass, pass |
| after | 2 | 170.79 | 186.95 | 180.18 | fail, pass, pass |
| after | 3 | 161.63 | 186.39 | 185.39 | fail, pass, pass |

On all three "after" seeds the memory clock misses 177 MHz only on paths inside `frame_buffers`, which this change leaves alone. The memory clock itself meets 133.333 MHz with 1.3 to 1.6 ns of slack.

| Resource | Before | After | Device |
|---|---|---|---|
| LUT4 (synthesis) | 1,858 | 1,858 | 83,640 |
| CCU2C (synthesis) | 239 | 260 | |
| TRELLIS_FF | 1,504 | 2,051 | 83,640 |
| TRELLIS_COMB (nextpnr, seed 1) | 2,526 | 2,584 | 83,640 |
| DP16KD | 7 | 7 | 208 |

The 547 new flip-flops are the FIFO output registers (163), the decoded pointers and flags of the FIFOs, and the registered levels, decisions, pages and requests of the clients.

## Cause and fix

Before, the worst memory-clock path took 12.2 ns, two thirds of it routing between about 20 steps of logic and carry chain:

```
Info:   clk-to-q  0.40  0.40 Source luma_write_fifo.wr_ptr_gray_sync_TRELLIS_FF_Q_10.Q
  ... gray decode, fetch, read level, whole-row compare, request, arbiter, command decode
Info:      setup  0.00  12.18 Source mask_buffers.next_state_..._TRELLIS_FF_CE.CE
Info: 4.18 ns logic, 8.01 ns routing
```

The worst core-clock path was the write side of the mask write FIFO, from the synchronized read pointer through the gray decode, the level subtraction and the full compare to the block RAM's write enable (8.80 ns).

We cut these chains at every decision that can be a clock or two late:

- Each FIFO registers the decoded pointer of the other side and its full and empty flags. The flags are computed from the registered pointer one clock ahead, so they can only be early (full) or late (empty), never wrong.
- The FIFOs of the memory system register their read data once in the fabric, so the DP16KD's 4.26 ns clock-to-out never reaches logic. The option is a parameter that defaults to off, so other users keep their timing.
- The row writer and row reader register the FIFO level and then the whole-row or room decision. A decision is taken only when the client has not moved words itself in the last two clocks, which is what keeps the late level safe. Requests, banks and rows are registers, so arbitration starts from flip-flops.
- The sequencer registers its write-take window and its end-of-burst flag one clock ahead, against `burst_words - 1` held in a register, and registers its read-capture tap.
- Commands to the buffer managers leave from registers, their answers are registered again before use, the writer restarts are registers, and at least one clock separates two commands to a manager. The flush-done test of the display FIFO and the `mem_ready` source are registered too. The latter also clears a crossing fault: the synchronizer of `mem_ready` was fed from a gate.

The SDRAM command path is unchanged: the sequencer's registers drive the I/O registers with no logic between them, so the read latency and the I/O budget stand.

After the change the worst paths on every seed start and end inside a buffer manager, for example on seed 3:

```
Info:   clk-to-q  0.40  0.40 Source event_crossing.dst_updated_..._TRELLIS_FF_Q_1
  ... command decode, free search, retention sweep
Info:      setup  0.00  6.19 Source mask_buffers.skip_now_TRELLIS_FF_DI.DI
Info: 1.92 ns logic, 4.27 ns routing
```

On the core clock, the worst path is now the read FIFO's block RAM into its own output register, with no logic between them (5.37 ns on seed 1).

## The buffer manager

The retention sweep of `frame_buffers` runs in the same clock as the command that it follows, on the table that the command has just produced. Because commands now come at least two clocks apart, the sweep could run on the registered table in the clock after each command. To measure this we placed a copy in the build folder only, with the sweep taken from the registered table whenever no command is present. That copy has not been simulated.

| RTL | Seed | mem_clk (MHz) | core_clk (MHz) | Worst mem_clk path |
|---|---|---|---|---|
| after, sweep moved | 1 | 193.95 | 189.68 | DP16KD into the FIFO output register, 5.16 ns |
| after, sweep moved | 2 | 187.16 | 190.95 | DP16KD into the FIFO output register, 5.34 ns |
| after, sweep moved | 3 | 181.16 | 189.68 | `writer_index` to `rsp_frame` in a manager, 5.52 ns |

## Not checked

- The "after" RTL misses 177 MHz out of context (161.6 to 170.8 MHz) because of the buffer manager. It meets the 133.333 MHz memory clock on every seed.
- Out of context the clocks run on fabric routing and the ports have no I/O timing, so these figures screen the unit and do not predict the full image. The full image was not placed and routed again.
- The I/O registers were placed in the fabric, and the forwarded SDRAM clock and the DQ output enables were left out, so the I/O cell paths are not timed here.
- Hold timing is not reported by these runs.
- The crossing check (`scripts/check_crossings.py` with the three clock periods) passes on the "after" report of seed 1 and fails on the "before" one, because of the gated `mem_ready` synchronizer. It was not run on the other seeds.

## Retention sweep of the buffer manager

The sweep of `frame_buffers` compared every buffer with the holders that the command had just produced. The command decode, the frame compare of `OPEN`, the claim and the holder updates therefore ran on into the sweep, and from there into the buffer states, the valid flags and `skip_now`. On the committed tree the worst memory-clock path of the whole unit on seed 1 was one of these:

```
Info:   clk-to-q  0.40  0.40 Source mask_buffers.next_newest_index_TRELLIS_FF_DI_1_Q_LUT4_Z_B_LUT4_D_Z_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.48 Source mask_buffers.next_state_LUT4_Z_2_B_LUT4_Z.F
Info:      logic  0.19  3.88 Source mask_buffers.next_reader_index_TRELLIS_FF_DI_Q_L6MUX21_Z_1_D1_PFUMX_Z_ALUT_LUT4_Z.OFX
Info:      logic  0.18  5.59 Source mask_buffers.skip_now_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z.OFX
Info:      setup  0.00  5.79 Source mask_buffers.skip_now_TRELLIS_FF_DI.M
Info: 2.29 ns logic, 3.50 ns routing
```

Because the table is swept after every command, each complete buffer is held or newest between commands, and a command can only leave unkept the buffer whose holder it removes: the reader's on `OPEN`, reader `CLOSE` and `LOSS`, the display's on `CLAIM` and display `CLOSE`, and the previous newest on `END`. The sweep now frees only that buffer, unless one of its other two keepers still has it, and it reads them from the registers instead of from the command's outcome. This is also how the Murphi model's manager frees buffers. Nothing moves by a clock. The table, the answers and the pulses are the same in every cycle, so `mem_system` and the specification are unchanged. We did not keep the copy of the section above, which swept the registered table only in clocks without a command, because a `BEGIN` in the clock after a `CLOSE` would miss the freed buffer and the skip pulse would come a clock late.

### Runs

The commands are those above, with `--sdf` added. All runs were made on commit a547c05 with uncommitted changes in the working tree, in `rtl/mem` (`frame_buffers.sv` of this change, and work in progress on `mem_system.sv`, `row_writer.sv`, `luma_channel.sv` and `mask_channel.sv`) and in `flow/synth.tcl`. "Before" is the same tree with the committed `frame_buffers.sv`. We repeated both on a clean export of a547c05.

nextpnr reports only the worst path of each clock, and on the working tree that path is never in a manager. We therefore timed the routed SDF that nextpnr writes, with its maximum cell and net delays and the same setup figures, and took the worst memory-clock path that starts or ends at a register of `frame_buffers.sv` (from the `src` attribute of the register). Over all paths, this analysis gives the same memory-clock figure as nextpnr's report on each of the twelve runs.

| Tree | Seed | Unit mem_clk before (MHz) | Unit mem_clk after (MHz) | Managers before (MHz) | Managers after (MHz) |
|---|---|---|---|---|---|
| working | 1 | 158.20 | 161.68 | 162.65 | 191.46 |
| working | 2 | 158.76 | 160.21 | 160.85 | 188.36 |
| working | 3 | 161.21 | 154.42 | 167.76 | 190.69 |
| a547c05 | 1 | 172.74 | 177.02 | 172.74 | 192.94 |
| a547c05 | 2 | 160.26 | 174.34 | 170.21 | 193.31 |
| a547c05 | 3 | 167.31 | 175.50 | 177.90 | 182.45 |

With the change, every manager path meets 177 MHz with at least 0.17 ns of slack, and 0.34 ns on the working tree. The core clock (179.6 to 181.8 MHz) and the display clock (179.4 to 180.2 MHz) still pass on the working tree. In synthesis of the working tree the unit has 74 fewer LUT4, 36 fewer PFUMX and 34 fewer L6MUX21, and the same flip-flops. The worst manager path is now the free search of `BEGIN` into the clock enables of the buffer registers, for example on seed 2 of the working tree:

```
 0.395  luma_buffers.writer_index_TRELLIS_FF_Q.Q
 1.686  luma_buffers.drop_now_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_Z.F
 3.224  luma_buffers.drop_now_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_D.F
 4.590  luma_buffers.drop_now_LUT4_Z_D_LUT4_Z_D_LUT4_C.F
 5.309  luma_buffers.drop_now_LUT4_Z_D_LUT4_Z_D_LUT4_C_Z_TRELLIS_FF_CE_3.CE
```

### Checks

- A SAT induction in Yosys (`sat -tempinduct -prove-asserts`, after `async2sync`) on a miter of the committed and the new `frame_buffers` proves, for `DISPLAY` 0 and 1, that both give the same outputs and the same registers in every cycle. The assertions also hold the table's invariants (every held or newest buffer is complete, every complete buffer is held or newest, the writer's buffer is writing), which makes the proof close at induction length 1. Two faults planted in the new RTL each gave a counterexample.
- `tests/unit/frame_buffers/run.sh`: 8 passed under Verilator and under Icarus, and all six planted faults were caught. The fault "the newest buffer is not kept" follows its rewritten line and now clears the newest bit of the keepers.
- `tests/unit/mem/run.sh`: 6 passed (2 skips and 1 writer drop seen in the core, no underflow).
- `make model`: 7 passed. The model needed no change, and the states of the two no-error runs are as before (4,507,664 and 22,831).
- Top-level `steady_state`, `display_drift`, `mem_reset_mid_burst`, `clock_stop` and `frame_slip`: 5 passed, 65 to 158 s each.

### Not checked

- The unit still misses 177 MHz on the working tree (154.4 to 161.7 MHz) on the write FIFO level into the row writer's level register (`rtl/lib/async_fifo.sv:168`, `rtl/mem/row_writer.sv:107`), outside this change. On a547c05 it reaches 174.3 to 177.0 MHz, which nextpnr reports as a failure on all three seeds (seed 1 by less than a picosecond), limited by a write FIFO's DP16KD into its output register (4.26 ns clock-to-out).
- The SAT proof and the SDF timing were run once. Neither is part of a suite.
- Hold, the full image and the crossing check were not run.

## Write stage and local resets

The same commands on 5940209, which adds the write stage of the row
writers, the kept reset copies and the local reset registers of the FIFOs
and row readers, seeds 1 to 3 side by side.

| Seed | mem_clk (MHz) | core_clk (MHz) | disp_clk (MHz) | Result at 177 / 120 / 100 |
|---|---|---|---|---|
| 1 | 178.57 | 182.95 | 186.01 | pass, pass, pass |
| 2 | 175.28 | 183.42 | 179.18 | fail, pass, pass |
| 3 | 179.31 | 180.41 | 182.15 | pass, pass, pass |

Synthesis gave 2,040 LUT4, 2,265 TRELLIS_FF and 7 DP16KD. On every seed the
worst memory-clock path is the luma write FIFO's block RAM into the head
register of its output queue, and four fifths of it is the block RAM's
clock-to-out:

    Info:   clk-to-q  4.26  4.26 Source luma_write_fifo.storage.0.1.DOB12
    Info:    setup  0.00  5.70 Source luma_write_fifo.registered_output.head_data_TRELLIS_FF_Q_30.DI
    Info: 4.44 ns logic, 1.16 ns routing

No path of the memory system's own logic is among the worst. Seed 2 misses
the unit target by 1%. The block RAM's own output register would take the
clock-to-out off this path at the cost of a clock of read latency, and it
has not been tried.

## Whole-row writers and per-client row length (1cb437f)

The same commands on the RTL of 1cb437f (write-stream frame-start flag,
whole-frame END, row length latched per client, each mask buffer's size
kept), seeds 1 to 3 side by side on a machine also running the full image.

| Seed | mem_clk (MHz) | core_clk (MHz) | disp_clk (MHz) | Result at 177 / 120 / 100 |
|---|---|---|---|---|
| 1 | 176.37 | 180.67 | 181.09 | fail, pass, pass |
| 2 | 177.59 | 177.40 | 185.39 | pass, pass, pass |
| 3 | 176.03 | 175.93 | 185.67 | fail, pass, pass |

The worst memory-clock path on seed 3 is again a write FIFO block RAM into
its registered head, now of the mask write FIFO:

    Info:   clk-to-q  4.26  4.26 Source mask_write_fifo.storage.0.0.DOB1
    Info:      setup  0.00  5.68 Source mask_write_fifo.registered_output.head_data_TRELLIS_FF_Q_19.DI
    Info: 4.44 ns logic, 1.24 ns routing

The memory system misses its unit target by at most 0.6% on two seeds, on
the same block-RAM path as before; the block RAM output register is still
untried. In the full image (runs/image, run 10) this path is not the worst.

## Claim size, pin reset copies and early restart decode (0c443a9)

The same commands on the RTL of 0c443a9, seeds 1 to 3 side by side on a
machine also running the full image. An earlier run of these commands on
6b55d18 (before the early restart decode) gave 176.99, 174.03 and 176.90 MHz.

| Seed | mem_clk (MHz) | core_clk (MHz) | disp_clk (MHz) | Result at 177 / 120 / 100 |
|---|---|---|---|---|
| 1 | 180.25 | 179.37 | 181.16 | pass, pass, pass |
| 2 | 173.46 | 177.87 | 180.18 | fail, pass, pass |
| 3 | 179.86 | 181.65 | 181.52 | pass, pass, pass |

Seeds 1 and 3 are limited by the luma write FIFO's block RAM into its
registered head (5.55 ns, 4.26 ns of it clock-to-out), as before. Seed 2
misses by 2% on a path from the registered display reset flag into the
display FIFO's write control, most of it routing:

    Info:   clk-to-q  0.40  0.40 Source disp_down_TRELLIS_FF_Q.Q
    Info:      setup  0.00  5.76 Source display_fifo.wr_valid_LUT4_Z_B_TRELLIS_FF_Q_CE_LUT4_Z_D_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1.CE
    Info: 1.29 ns logic, 4.47 ns routing

The unit now takes 3,394 LUT cells (seed 1). In run 14 of the full image
the worst memory path of seed 4 is of the same kind (`disp_down` into the
display FIFO's full flag, 7.02 ns), which meets the memory clock there.

## Push register on every row reader (20d08ee)

The same commands on the RTL of 20d08ee, seeds 1 to 3 side by side.

| Seed | mem_clk (MHz) | core_clk (MHz) | disp_clk (MHz) | Result at 177 / 120 / 100 |
|---|---|---|---|---|
| 1 | 171.26 | 177.62 | 184.67 | fail, pass, pass |
| 2 | 173.04 | 181.06 | 180.57 | fail, pass, pass |
| 3 | 174.13 | 183.05 | 183.45 | fail, pass, pass |

Every seed is now limited by a write FIFO's block RAM into its registered
head, 4.26 ns clock-to-out and 1.2 to 1.3 ns of routing, and misses the unit
target by 1.6 to 3.3%:

    Info:   clk-to-q  4.26  4.26 Source luma_write_fifo.storage.0.0.DOB9
    Info:    routing  1.28  5.54 Net luma_write_fifo.ram_data[9] (53,46) -> (58,50)
    Info: 4.44 ns logic, 1.40 ns routing

The display FIFO path of 0c443a9 seed 2 is gone. The unit takes 3,236 LUT
cells (seed 1). The block RAM path is not the worst memory path on any seed
of run 16 of the full image, where it has the clock's whole 7.5 ns.
