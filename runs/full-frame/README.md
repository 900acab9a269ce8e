# Full-length 1080p60 run

`make full-frame` on 2f947d0, with no uncommitted change in `rtl/`
(Verilator 5.046, Python 3.11.7). The script builds `tb_core` with
`FRAME_HEIGHT` 1080 and `FRAME_BLANK` 45 around `brachiopod_core` with
`PIXEL_PATH` 2 and runs the `full_frame` test. No register is written at
power-up, so the link, the core and the display run on the reset values
(1920 by 1080 active, 1100 clocks by 1125 lines). The test ran from power-up
through relock at link frame 1 (A) to the display frame that sent the mask
of frame 3 (C), 83 ms of simulated time.

It passed. Wall time was 561 s, of which 113 s for the build and 447 s for
the simulation (193 us of simulated time per second).

| Figure | A (1) | B (2) | C (3) | D (4) | Limit or plan |
|---|---|---|---|---|---|
| core clocks per pair, mean and maximum | 1950, 1950 | 1950, 1950 | 1950, 1950 | not timed | 1920 plus fill |
| spacing of pair issues, least and mean | 1920, 2654.2 | 1920, 2654.2 | 1920, 2654.2 | not timed | |
| pairs, output run of each | 540, 1920 | 540, 1920 | 540, 1920 | not timed | 540, 1920 |
| mask complete after the frame's last line | 20.61 lines | 20.61 lines | 20.61 lines | 20.61 lines | 45 deadline, 64 limit |
| pixels that differ from the model in memory | 0 (all-clear) | 0 | 0 | 0 | 0 |
| pixels that differ on the output link | not refined | 0 | 0 | not sent | 0 |

The fill is 30 clocks. Pairs are issued 1920 clocks apart when they run back
to back at the end of a frame, so the fill costs no throughput, and over a
frame the path is busy 1920 / 2654 = 72% of the time. The refined masks of
B, C and D hold 1,817,948, 1,824,931 and 1,830,910 non-zero pixels of
2,073,600. `MASK_LATENCY` and `MASK_LATENCY_MAX` read 21 lines.

From the log:

    16785219518235 relock at frame 1 (16.667 ms), TAG offset 0
    49638752625000 FIGURE mask frame=2 valid=1 buffer=1 memory_mismatches=0
    66305417625000 FIGURE mask frame=3 valid=1 buffer=2 memory_mismatches=0
    83369782482030 FIGURE completion frame=3 lines=20.61 valid=1
    83369782482030 FIGURE output frame=2 display_frames=1 mismatches=0
    83369782482030 FIGURE output frame=3 display_frames=1 mismatches=0
    83369782482030 FIGURE pairs frame=all count=1620 clocks_mean=1950.0 clocks_max=1950
    PASS full_frame
    - Verilator: $finish at 83ms; walltime 447.218 s; speed 192.763 us/s

Two earlier runs of the same test gave the same figures. Both ran on
a547c05 with uncommitted changes in the working tree: the first (634 s) in
`rtl/mem/`, the second (576 s) also in `rtl/lib/`, `rtl/brachiopod_core.sv`,
`rtl/display_out.sv` and `rtl/spi_regs.sv`. Those changes reached 2f947d0
with further edits. To see the checks fire, the binary of the first
run was started once more with a copy of `expected_masks.py` that changed
one pixel of B's model mask. It failed as it should:

    49638752625000 MISMATCH frame=2 row=700 column=1234 memory=7 model=0
    66672305663859 out_link_monitor: mask: pixel 1234 of row 700 is 7, expected 0 (TAG 2) (line 1080, clock 0)
    FAIL full_frame: mask of frame 2 in the mask SDRAM differs from the model in 1 pixels; ...

Nothing failed. Left unchecked:

- The link is clean, with no stall, bit error or clock drift, on one seed.
- The display keeps one phase against the input. In the sensitivity run its
  frames started about 25 lines after each mask completion.
- D is compared in memory only, because the run ends before the display
  sends it.
- The back end of the pixel path (warp, blend, vote) is not timed per pair.
  Its overflow and late flags, and the overrun flag of `ssd_path`, stayed low.

## Rerun on 206e58e

`make full-frame` on 206e58e, which adds to 2f947d0 the loss flush of the
write FIFOs, the local reset registers and the entry register in front of
`frame_ctrl`, passed in 388 s of wall time.
The row pairs are unchanged (1620 pairs, 1950 core clocks each), and the
masks complete 20.61 to 20.62 line times after their frames, with
`MASK_LATENCY` and `MASK_LATENCY_MAX` at 21. Masks 2 to 4 match the model in
memory and masks 2 and 3 on the output link.

    FIGURE completion frame=3 lines=20.62 valid=1
    FIGURE pairs frame=all count=1620 clocks_mean=1950.0 clocks_max=1950
    PASS full_frame

## Run on d33c2f8

`make full-frame` on d33c2f8 (RTL of 20d08ee: claim size check, SDRAM pin
reset copies, skid register at the mask row output, push registers on the
row readers), on a machine also running CI and three out-of-context runs.
It passed in 580 s, 384 s of it simulation.

| Figure | A (1) | B (2) | C (3) | D (4) |
|---|---|---|---|---|
| core clocks per pair, mean and maximum | 1950, 1950 | 1950, 1950 | 1950, 1950 | not timed |
| mask complete after the frame's last line | 20.62 lines | 20.62 lines | 20.62 lines | 20.62 lines |
| pixels that differ from the model in memory | 0 (all-clear) | 0 | 0 | 0 |
| pixels that differ on the output link | not refined | 0 | 0 | not sent |

`MASK_LATENCY` reads 20 and `MASK_LATENCY_MAX` 21 lines. Completion was
20.61 lines on frames 1 to 3 of 2f947d0. Several changes since then add a
clock here and there on the way to the mask SDRAM, and this run does not
tell them apart.

    49638775125000 FIGURE mask frame=2 valid=1 buffer=1 memory_mismatches=0
    83369782482030 FIGURE completion frame=4 lines=20.62 valid=1
    83369782482030 FIGURE output frame=3 display_frames=1 mismatches=0
    PASS full-frame
