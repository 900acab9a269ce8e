# Image place and route

Every run below is `make pnr` (nextpnr-ecp5 0.11.1, `--85k --package CABGA381
--speed 8 --placer static`, seed 1 unless stated), with no allow-fail or
allow-unconstrained option. Clock constraints come from the two `FREQUENCY
PORT` lines of the pin file, and nextpnr derives the PLL and divider outputs.
The figures are the routed Fmax that nextpnr prints at the end of the log.
nextpnr 0.11.1 prints no hold analysis for the ECP5, so hold is not checked
by any run here.

## Run 1: bring-up image, all-clear mask

Netlist of 165f3b6 with the buffer manager then in the working tree.

The first image held the links, both memory channels, the registers and the
display, with the pixel path not fitted (4,464 LUT4, 6 DP16KD).

    Info: Max frequency for clock '$glbnet$mem_clk': 76.75 MHz (FAIL at 133.35 MHz)
    Info: Max frequency for clock '$glbnet$core_clk': 80.67 MHz (FAIL at 90.00 MHz)

The memory path ran from a synchronized gray pointer of the mask write FIFO
through the FIFO fetch, a row writer's level compare, the display FIFO reset,
the arbiter and both buffer managers, about 20 levels in one cycle. The core
path ran from the receive FIFO's block RAM (4.26 ns clock-to-out) through the
entry decode and the burst counter of the loss monitor into its state.

Fixes: the memory system registers its FIFO levels, row decisions, arbiter
grants and manager commands; every receive entry is registered before decode;
every loss cause is registered before it acts.

## Run 2: evidence path fitted

Netlist of 7d59d0f with the memory-system timing changes then in the working tree (committed in 194594a).

With the error path and the evidence path (the evidence written as the mask):

| Clock | Target | Run 1 | Run 2 |
|---|---|---|---|
| core_clk | 90.00 | 80.67 | 103.57 |
| mem_clk | 133.35 | 76.75 | 114.61 |
| rx_sclk | 74.25 | 113.95 | 108.81 |
| disp_clk | 74.25 | 94.93 | 106.26 |

The memory path now started at the memory-domain reset flop, 3.56 ns of
routing away, and ran through the luma write FIFO's busy term and its output
register enable.

## Run 3: full pixel path

Netlist of 6386a7e.

With the complete path (errors, evidence, warp and blend, vote):

    Info:          DP16KD:     151/    208    72%
    Info:      MULT18X18D:      61/    156    39%
    Info:      TRELLIS_FF:   32035/  83640    38%
    Info:    TRELLIS_COMB:   38109/  83640    45%

| Clock | Target | Run 3 |
|---|---|---|
| core_clk | 90.00 | 85.88 (FAIL) |
| mem_clk | 133.35 | 105.23 (FAIL) |
| rx_sclk | 74.25 | 119.76 |
| disp_clk | 74.25 | 109.53 |

The router needed about 30 minutes, with over 36,000 overused wires early
on. Both failing paths start at a domain reset flop and cross the die on
fabric routing (4.76 ns for `core_reset`, 3.44 ns for `mem_reset`) into an
async FIFO's busy term. The FIFO now takes each domain reset through a local
register, and the raw reset only gates the two handshakes.

The placement is in `placement-full-seed1.png`. The error path (red) fills
the middle of the die around the luma caches, the vote (blue) the bottom, the
warp (violet) the lower left, and the memory system (green) sits near the top
and right I/O banks.

## Run 4: full path, FIFO resets local, seeds 1 and 2

Netlist of 87beeb1 with the buffer manager that was committed in 3e03449.

`make seeds SEEDS="1 2"` on the same netlist size as run 3, with each async
FIFO taking its domain reset through a local register.

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| core_clk | 90.00 | 101.38 | 101.06 |
| mem_clk | 133.35 | 115.51 (FAIL) | 106.56 (FAIL) |
| rx_sclk | 74.25 | 123.43 | 125.11 |
| disp_clk | 74.25 | 106.22 | 109.75 |

The core clock now passes with 12% to spare. The memory clock still fails.
On seed 1 the raw `mem_reset` (4.53 ns of routing) enters a row writer's pop
logic, and on seed 2 the worst path runs from a FIFO's local reset through
its busy term into the mask row writer's pop (placed 36 columns away) and
back into the FIFO's output register enable. Both are the reader's
handshake and the FIFO's RAM enable in one cycle. The FIFO's output stage is
now a two-word queue whose fetch depends only on registered counts, so that
loop is cut. Run 5, from a clean checkout in the CI flow, measures it.

## Run 5: full path in the CI flow, two-word FIFO output queue

Seed 1 routes from the CI runs on clean clones.

| Clock | Target | e01dd6d | 782e68d | 1bc14dd |
|---|---|---|---|---|
| core_clk | 90.00 | 91.46 | 91.89 | 95.58 |
| mem_clk | 133.35 | 118.26 (FAIL) | 111.05 (FAIL) | 89.35 (FAIL) |
| rx_sclk | 74.25 | 116.46 | 128.09 | 121.74 |
| disp_clk | 74.25 | 112.18 | 115.70 | 112.49 |

    Info: DP16KD:     151/    208    72%
    Info: MULT18X18D:  61/    156    39%
    Info: TRELLIS_FF:   32285/  83640    38%
    Info: TRELLIS_COMB: 38308/  83640    45%

The memory clock moves by 30 MHz between netlists that differ only in small
core-side changes, because its worst path is dominated by routing (9.72 of
11.19 ns on 1bc14dd). It starts at a FIFO's local reset, goes through the
busy term into the mask row writer's pop logic, placed at (98,48), and back
to the mask write FIFO's output queue at (45,69) and (54,83). The queue cut
the fetch from the reader's handshake, but the queue's own head register
still takes the pop. The fix that follows is a registered accept on the row
writer's side, so that no handshake spans the two modules, together with a
placement region for each memory channel beside its pins. The crossing
check passed on 1bc14dd after the lane status registers were added.

## Run 6: write stage in the row writers, seeds 1 to 3

Working tree on a547c05 with the first form of the four-word write stage in
`row_writer` and the FIFO local resets kept apart in synthesis. That form
added the stage count to the FIFO level before the first register, which
2f947d0 moved behind it.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| core_clk | 90.00 | 91.15 | 97.44 | 98.88 |
| mem_clk | 133.35 | 123.26 (FAIL) | 116.62 (FAIL) | 115.49 (FAIL) |
| rx_sclk | 74.25 | 108.06 | 114.25 | 110.55 |
| disp_clk | 74.25 | 119.90 | 115.54 | 112.32 |

The FIFO, sequencer and row writer loop is gone from the reports. Seed 1 now
ends in the mask buffer manager's command logic (8.11 ns, 6.62 of it
routing), and seeds 2 and 3 start at the single `mem_reset` register at
(62,83) and (69,84) and cross the die (4.74 and 4.88 ns) into the claim
crossing and the managers:

    Info:   clk-to-q  0.40  0.40 Source core.mem_reset_TRELLIS_FF_Q.Q
    Info:    routing  4.74  5.14 Net core.mem_reset (62,83) -> (95,13)
    Info: 1.51 ns logic, 7.06 ns routing

Fixes that followed: the buffer manager's retention sweep reads the
registered table (178c2f4), and the memory system takes its reset through
three registered copies, one each for the control, the luma channel and the
mask channel (2f947d0).

## Run 7: reset copies, seeds 1 to 3

Netlist of 2f947d0.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| core_clk | 90.00 | 110.71 | 100.75 | 94.32 |
| mem_clk | 133.35 | 114.56 (FAIL) | 119.09 (FAIL) | 122.44 (FAIL) |
| rx_sclk | 74.25 | 106.78 | 129.23 | 134.73 |
| disp_clk | 74.25 | 110.56 | 107.11 | 115.92 |

Every worst memory-clock path still starts at one reset register:

    Info:   clk-to-q  0.40  0.40 Source core.memories.memory_resets.copy[2].reset_local_TRELLIS_FF_Q.Q
    Info:    routing  4.92  5.32 Net core.memories.reset_control (70,84) -> (30,19)

Yosys had merged the three copies into one, because `read_slang` makes
asynchronously reset registers as `$aldff` cells and the keep attribute in
`flow/synth.tcl` was set only on `$dff` and `$adff` cells. The selection
now includes `$aldff`, and `flow/check_local_resets.py` fails synthesis
when two local reset nets share a register. It fails on this netlist.

## Run 8: local resets set at once, seeds 1 to 3

Netlist of efd82ad: every async FIFO and every row reader takes its domain
reset through a local register that the reset sets asynchronously, so no
handshake carries a distant reset register, and the display FIFO's flush
comes from a register. The working tree that was routed first gave the same
synthesized netlist (same SHA-256) as a clean copy of efd82ad, and both
routes gave the figures below.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| core_clk | 90.00 | 101.83 | 100.81 | 86.90 (FAIL) |
| mem_clk | 133.35 | 136.87 | 131.29 (FAIL) | 135.50 |
| rx_sclk | 74.25 | 133.03 | 130.67 | 124.52 |
| disp_clk | 74.25 | 102.47 | 115.57 | 115.92 |

    Info: 	          TRELLIS_FF:   32370/  83640    38%
    Info: 	        TRELLIS_COMB:   38661/  83640    46%

Seed 1 meets every clock. No reset register starts a worst path any more.
The paths left are placement spread, with five sixths of each in routing:

* seed 1, memory clock (7.31 ns): the warp reader's buffer flag through the
  row reader's push into the warp read FIFO's RAM address, placed 35 columns
  away;
* seed 2, memory clock (7.62 ns): the memory system's command sequencing,
  from a mask-channel register at (47,60) to the luma manager at (101,14);
* seed 3, core clock (11.51 ns): the receive FIFO's entry decode at (35,25)
  through the frame start, which the register file at (96,23) also takes,
  into the luma packing of `frame_ctrl` at (94,28).

## Run 9: entry register and registered writer idle, seeds 1 to 3

Netlist of 206e58e, with two registers taken from the
paths of run 8: every receive FIFO entry and its flush pulse pass one
register on their way into `frame_ctrl`, and the memory system reads the
row writers' idle flags through registers before its command sequencing.
The end of a frame still waits for eight idle clocks, which a flag one clock
late only delays (doc/sdram.rst).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| core_clk | 90.00 | 99.88 | 103.04 | 101.39 |
| mem_clk | 133.35 | 146.74 | 135.19 | 142.17 |
| rx_sclk | 74.25 | 117.52 | 126.36 | 127.81 |
| disp_clk | 74.25 | 112.65 | 107.96 | 111.67 |

    Info: 	          TRELLIS_FF:   32400/  83640    38%
    Info: 	        TRELLIS_COMB:   38659/  83640    46%

Every seed meets every clock, and the crossing check passes on all three.
The worst memory-clock paths left are a memory reset copy into an SDRAM
I/O register's set input (6.82 ns) and the warp reader's buffer flag into
the warp read FIFO's full flag (7.40 ns). The worst core-clock paths run
from the link monitor's state or the core reset into the row-fill counters
of the pixel path (9.70 to 10.01 ns against 11.11 ns).

| Run | Memory clock, worst seed | Core clock, worst seed |
|---|---|---|
| 5 (1bc14dd, seed 1 only) | 89.35 | 95.58 |
| 6 | 115.49 | 91.15 |
| 7 (2f947d0) | 114.56 | 94.32 |
| 8 (efd82ad) | 131.29 | 86.90 |
| 9 (206e58e) | 135.19 | 99.88 |

`placement-full-seed1.png` now shows seed 1 of this netlist, from the CI
route of f196fad (`scripts/placement_png.py` on its `routed.json`). The
error path (red) still fills the middle, the vote (blue) the bottom and the
warp (violet) the lower middle. The memory system (green) now sits mostly
along the top beside the luma SDRAM, with the mask channel in a band across
the lower middle. The picture described under run 3 was replaced.

Hold is still not reported by nextpnr 0.11.1.

## Run 10: whole-row write streams, END of whole frames, row length per client, seeds 1 to 4

Netlist of 1cb437f (`make -f flow/flow.mk seeds SEEDS="1 2 3 4"` on a
snapshot of that commit), with the write-stream, END and size-change repairs
and the memory clock phase at 123.75 degrees.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.00 | 98.47 | 93.95 | 95.34 | 81.97 |
| mem_clk | 133.35 | 138.12 | 137.29 | 127.10 | 131.18 |
| rx_sclk | 74.25 | 130.31 | 127.06 | 135.10 | 127.78 |
| disp_clk | 74.25 | 114.26 | 119.30 | 114.44 | 119.85 |

    Info: 	          TRELLIS_FF:   32690/  83640    39%
    Info: 	        TRELLIS_COMB:   39229/  83640    46%
    Info: 	              DP16KD:     151/    208    72%

Seeds 1 and 2 meet every clock, and the crossing check
(`scripts/check_crossings.py` with the route log) passes on both. Seeds 3
and 4 miss, so nextpnr wrote no report for them and the crossing check was
not run there. Their worst memory-clock path is a copy of the memory reset
into the LSR input of a mask SDRAM I/O register on the far edge of the die
(`msd_dqm[2]`, `msd_dq[22]`), 7.87 and 7.62 ns of which 7.4 and 7.1 ns are
routing. Seed 4's worst core-clock path runs from the `HEIGHT` register into
the row-fill flags of the pixel path's back end (12.20 ns). On seeds 1 and 2
the memory clock keeps 3.6 and 3.0% over its target, less than run 9's
worst seed gave (135.19), and the margin of the core clock on seed 2 is 4%.

| Run | Memory clock, worst passing seed | Core clock, worst passing seed |
|---|---|---|
| 9 (206e58e) | 135.19 | 99.88 |
| 10 (1cb437f) | 137.29 | 93.95 |

`placement-full-seed1.png` showed seed 1 of this netlist until run 16, from the
clean-clone CI route of 4e692a1 (same RTL, same figures as seed 1 above),
drawn by `scripts/placement_png.py` from its `routed.json`. The error path
(red) fills the middle, the vote (blue) the bottom, the warp (violet) the
top left, and the memory system (green) sits along the top and at the
right beside the SDRAM banks.

## Run 11: claim size check, seeds 1 to 4

Netlist of 616e362 (`make -f flow/flow.mk seeds SEEDS="1 2 3 4"` on a
snapshot of that commit). The display now sends its frame size with every
claim and the mask channel answers whether the claimed buffer was written at
that size. No timing change was made.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.00 | 88.40 | 83.68 | 91.44 | 92.42 |
| mem_clk | 133.35 | 126.06 | 144.22 | 124.70 | 132.43 |
| rx_sclk | 74.25 | 133.32 | 132.78 | 131.44 | 135.30 |
| disp_clk | 74.25 | 110.79 | 105.33 | 119.56 | 113.15 |

No seed meets every clock. On seeds 1 and 2 the worst memory-clock path is
again a memory reset copy routed across the die to an SDRAM I/O register:

    Info:    routing  7.44  7.83 Net core.memories.reset_mask (110,20) -> (0,89)
    Info:    routing  6.44  6.83 Net core.memories.reset_luma (107,51) -> (4,0)

Each channel's reset copy drives both its channel's logic and the
set/reset inputs of its 56 pin registers and 32 output-enable registers,
which are spread over the banks of the SDRAM pins, so wherever the placer
puts the copy one end is far away. Seeds 3
and 4 miss on channel paths (warp push into its FIFO, 124.70; refined writer
pop, 132.43) that run 10 met, and the core clock misses on seeds 1 and 2
from the pixel path's frame height and the sequencer's entry decode.

Fix: the pin registers of each SDRAM take their reset from five copies of
their own (command and address pins, and one per byte lane), so each copy
sits beside its group and the channel's copy drives only the channel.

## Run 12: pin reset copies, seeds 1 to 4

Netlist of 17d7deb, the netlist of run 11 with the pin reset copies.
Synthesis keeps 28 local reset registers (18 before).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.00 | 95.08 | 99.57 | 103.03 | 90.06 |
| mem_clk | 133.35 | 151.88 | 138.95 | 145.07 | 134.70 |
| rx_sclk | 74.25 | 129.38 | 133.53 | 126.07 | 126.45 |
| disp_clk | 74.25 | 109.75 | 106.02 | 113.47 | 111.91 |

    Info: 	          TRELLIS_FF:   32769/  83640    39%
    Info: 	        TRELLIS_COMB:   39243/  83640    46%
    Info: 	              DP16KD:     151/    208    72%

Every seed meets every clock, and the crossing check
(`scripts/check_crossings.py` with the route log) passes on all four. No
reset net is on a worst path any more. The worst memory-clock paths start at
`core_down` and `mask_restart` and end in FIFO control (6.58 ns on seed 1, of
which 5.47 ns routing). The core clock is the tight one: seed 4 keeps 0.07%
on a path from the sequencer's entry register into the back end's row-ready
flags, and seed 1 keeps 5.6% on a path from the error path's frame height
into the previous-row fill flags, both about three quarters routing.

    Info:    routing  3.34  3.73 Net core.sequencer.entry[30] (20,24) -> (88,20)
    Info:    routing  2.77  8.98 Net core.sequencer.path_take (82,45) -> (47,61)

| Run | Seeds meeting every clock | Memory clock, worst seed | Core clock, worst seed |
|---|---|---|---|
| 10 (1cb437f) | 2 of 4 | 127.10 | 81.97 |
| 11 (616e362) | 0 of 4 | 124.70 | 83.68 |
| 12 (17d7deb) | 4 of 4 | 134.70 | 90.06 |

Hold is not reported by nextpnr 0.11.1 and was not checked.

## Run 13: sized answer only with ok, seeds 1 to 4

Netlist of 6b55d18, which differs from run 12 in one gate: the claim
answer's `sized` bit now also needs `ok`.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.00 | 89.43 | 94.54 | 95.02 | 104.11 |
| mem_clk | 133.35 | 135.65 | 142.27 | 131.96 | 136.95 |
| rx_sclk | 74.25 | 111.83 | 127.50 | 123.18 | 132.82 |
| disp_clk | 74.25 | 106.09 | 105.93 | 114.61 | 109.28 |

Seeds 2 and 4 meet every clock, seed 1 misses the core clock by 0.6% and
seed 3 the memory clock by 1.0%, so one gate moved two seeds across their
targets. The two failing paths are the ones that came closest in run 12:

    Info:    routing  1.75  4.00 Net core.count_frame_in (95,26) -> (77,40)
    Info:    routing  0.78  7.21 Net core.sequencer.path_take (73,57) -> (73,45)
    Info:    routing  3.05  11.18 Net core.path.refined.back_end.rows.mask_last_TRELLIS_FF_Q_CE_PFUMX_C0_Z (77,45) -> (43,71)

    Info:    routing  2.28  2.68 Net core.memories.mask_restart (106,26) -> (88,52)
    Info:      setup  0.00  7.58 Source core.memories.mask.refined.row_TRELLIS_FF_Q_3.DI

The core path starts at the frame sequencer's entry decode or its mask row
count against `HEIGHT`, passes the mask write FIFO's full flag into the
sequencer's ready, and ends on the clock enables of the mask row packer's
output queue at the bottom of the die, so the sequencer's ready crosses
about 30 tiles after ten levels of logic. The memory path starts at the
mask writer's restart register, which the placer keeps beside the command
sequencer because its input decodes the step, the event code and the claim
flag, 2.3 ns from the writer it drives.

Fixes: the packer ends in a skid register, so the sequencer's ready loads
only that register and the queue and RAM read see the skid's registered
ready; the restart is decoded from `P_ASKED` into a register and then
copied into the restart register, which has a single input and can sit by
its channel. The pulse keeps its clock, and the mask words gain one clock
of latency.

## Run 14: registered packer ready and early restart decode, seeds 1 to 4

Netlist of 0c443a9, with the claim size repair and the fixes of run 13.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.00 | 98.91 | 91.89 | 95.96 | 99.33 |
| mem_clk | 133.35 | 146.28 | 118.62 | 144.76 | 142.49 |
| rx_sclk | 74.25 | 128.80 | 137.02 | 130.98 | 127.16 |
| disp_clk | 74.25 | 109.06 | 109.25 | 109.10 | 105.36 |

    Info: 	          TRELLIS_FF:   32839/  83640    39%
    Info: 	        TRELLIS_COMB:   39211/  83640    46%
    Info: 	              DP16KD:     151/    208    72%
    Info: 	          MULT18X18D:      61/    156    39%

Seeds 1, 3 and 4 meet every clock, and the crossing check passes on all
three. The core clock is met on every seed, with 2.1% left on the worst
(seed 2), and no restart register is on a worst memory path. Seed 2 misses
the memory clock on the warp read FIFO's write side:

    Info:   clk-to-q  0.40  0.40 Source core.memories.core_down_TRELLIS_FF_Q.Q
    Info:    routing  3.54  6.76 Net core.memories.warp_push_valid (106,54) -> (37,64)
    Info:      setup  0.20  8.43 Source core.memories.warp_read_fifo.storage.0.0.ADA3
    Info: 1.14 ns logic, 7.29 ns routing

The FIFO's block RAM was placed beside its core-side reader, 70 tiles from
the mask channel, and the push decode reaches its write port unregistered.
The same path was the worst of run 11 seed 3 and run 12 seed 4. A register
stage on the push, with the row reader counting the word it holds when it
checks for room, would end it. It was not made in this run.

| Run | Seeds meeting every clock | Memory clock, worst seed | Core clock, worst seed |
|---|---|---|---|
| 12 (17d7deb) | 4 of 4 | 134.70 | 90.06 |
| 13 (6b55d18) | 2 of 4 | 131.96 | 89.43 |
| 14 (0c443a9) | 3 of 4 | 118.62 | 91.89 |

Hold is not reported by nextpnr 0.11.1 and was not checked.

## Run 15: warp reader push register, seeds 1 to 4

Netlist of 9210f1a, run 14 with a register on the warp reader's push.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.00 | 106.20 | 100.17 | 102.66 | 97.45 |
| mem_clk | 133.35 | 124.94 | 138.48 | 149.50 | 136.76 |
| rx_sclk | 74.25 | 122.93 | 121.71 | 125.53 | 125.05 |
| disp_clk | 74.25 | 106.19 | 110.63 | 113.30 | 107.28 |

Seed 2 now meets the memory clock (118.62 to 138.48 MHz), but seed 1 misses
it on the display reader's push into the display FIFO, whose block RAM the
placer put by the display logic:

    Info:    routing  2.02  3.58 Net core.memories.display_fifo.wr_valid_LUT4_Z_B[3] (106,35) -> (98,57)
    Info:    routing  2.37  6.13 Net core.memories.display_push_valid (98,57) -> (56,65)
    Info: 1.12 ns logic, 6.89 ns routing

This is the path of the warp reader again, on another reader, and it was
also the worst memory path of run 14 seeds 3 and 4 (7.02 ns). Fix: every
row reader registers its push, and waits for three quiet clocks before a
room decision.

## Run 16: push register on every row reader, seeds 1 to 4

Netlist of 20d08ee. This is the image of the claim size repair.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.00 | 96.29 | 97.61 | 93.21 | 96.77 |
| mem_clk | 133.35 | 153.00 | 153.87 | 141.54 | 139.18 |
| rx_sclk | 74.25 | 129.33 | 124.66 | 130.74 | 130.77 |
| disp_clk | 74.25 | 126.06 | 116.40 | 111.04 | 113.40 |

    Info: 	          TRELLIS_FF:   32940/  83640    39%
    Info: 	        TRELLIS_COMB:   39176/  83640    46%
    Info: 	              DP16KD:     151/    208    72%
    Info: 	          MULT18X18D:      61/    156    39%

Every seed meets every clock, and the crossing check passes on all four.
The memory clock keeps 4.4% on its worst seed (4), on a read-pointer
synchronizer of the display FIFO into its pointer compare, and no reader's
push is on a worst path. The core clock keeps 3.6% on seed 3, from the
back end's frame start register into the warp fill flags, and on seed 4
from the core reset into the previous-row fill flags, both about 80%
routing:

    Info:   clk-to-q  0.40  0.40 Source core.path.refined.back_end.start_TRELLIS_FF_Q.Q
    Info:      setup  0.00  10.73 Source core.path.refined.back_end.warp.fill.stale_TRELLIS_FF_Q_10.DI
    Info: 2.02 ns logic, 8.71 ns routing

| Run | Seeds meeting every clock | Memory clock, worst seed | Core clock, worst seed |
|---|---|---|---|
| 10 (1cb437f) | 2 of 4 | 127.10 | 81.97 |
| 12 (17d7deb) | 4 of 4 | 134.70 | 90.06 |
| 13 (6b55d18) | 2 of 4 | 131.96 | 89.43 |
| 14 (0c443a9) | 3 of 4 | 118.62 | 91.89 |
| 15 (9210f1a) | 3 of 4 | 124.94 | 97.45 |
| 16 (20d08ee) | 4 of 4 | 139.18 | 93.21 |

Hold is not reported by nextpnr 0.11.1 and was not checked.

`placement-full-seed1.png` now shows seed 1 of this netlist, from the
clean-clone CI route of b769aff (RTL of 20d08ee, the same figures as seed 1
above), drawn by `scripts/placement_png.py` from its `routed.json`. The
error path (red) fills the middle, the vote (blue) the lower half, the warp
(violet) the bottom and the receiver (purple) the top left, and the memory
system (green) sits along the top and at the right beside the SDRAM banks,
with the display (pink) at the right edge.
