# brachiopod-frc occlusion mask refiner

The refiner sits beside a frame-rate converter chip on an LFE5U-85F-8BG381.
For every input frame it takes luma and the forward and backward vectors of
each 8x8 block over a 7:1 LVDS link, computes 5x5 SSD compensation errors
along both vectors, blends them with the warped previous mask, cleans the
result with an edge-guided 7x7 morphological vote, and sends a signed 4-bit
mask per pixel back over a display-timed LVDS link. The target is 1080p60
(124.4 Mpix/s) with a 90 MHz core and two 32-bit SDR SDRAMs.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | the specification: units, clocks, resets, crossings, link formats, memories, buffers, recovery |
| doc/interface.rst | ports, registers and unit interfaces, with the outcome of concurrent accesses |
| doc/model.rst | the bit-exact pixel arithmetic of the Python model, the generator and the figures |
| doc/pins.rst | pin and bank plan, 137 pins |
| doc/clocks.rst | PLL settings and the reset plan |
| doc/sdram.rst | SDRAM part, memory map, bursts, bandwidth and the I/O budget |
| doc/buffers.rst | frame-buffer protocol and its Murphi models |
| doc/link_rx.rst, doc/display.rst | the receiver and the display output |
| doc/ssd_path.rst, doc/evidence_path.rst, doc/vote.rst, doc/mask_warp.rst | the pixel path units |
| doc/flow.rst | the build flow and the crossing check |
| doc/verification.rst | the test plan |
| doc/design_review.rst | the review table |

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It lints the RTL, runs the Python tests, every unit testbench and the
top-level testbench on short frames, builds the image (synthesis, place and
route, packing) beside them, and runs the planted faults. Other targets:

| Target | What it does |
|---|---|
| `make test` | lint, Python tests, unit suites and top-level tests |
| `make synth`, `make pnr`, `make pack` | the image, seed 1, into `build/` |
| `make seeds` | place and route on seeds 1 to 4 side by side |
| `make crossings` | the clock-crossing check on the routed report |
| `make pins` | the pin file against the Trellis database |
| `make model` | the Murphi models of the buffer hand-off (outside CI) |
| `make full-frame` | one full-length 1080p60 sequence through the core in Verilator, about ten minutes (outside CI) |
| `make release` | every result from committed files: the image on four seeds, the crossing check, the model figures |

`build/` is a link to a folder under /var/cache on the development machine
and is never committed.

## Status

Every figure names the commit and the run record it comes from. Commits
are those of this repository; `runs/` holds the records.

| Item | Figure | Target | State | Source |
|---|---|---|---|---|
| Model classification, covered and uncovered together | 99.34% | at least 90% | met | runs/model-figures, model of 794aa13 |
| per type (covered, uncovered), time-reversed, 10% wrong vectors | 99.34%, 99.33%, 99.34%, 99.28% | | | runs/model-figures |
| false alarms on normal pixels | 0.46% (1.74% with wrong vectors) | | reported | runs/model-figures |
| Pins | 137 pins on 129 ports, every check of `scripts/check_pins.py` | 137 | met | doc/pins.rst, `make pins` on fb804e4 and in every CI run |
| `ssd_path` out of context | 148.8, 136.3, 148.9 MHz (seeds 1 to 3) | 120 MHz | met | runs/ooc-ssd-path, RTL of f287539 |
| `vote` out of context | 194.7, 149.7 MHz (seeds 1, 2) | 120 MHz | met | runs/ooc-vote, RTL of ac54294 |
| `mask_warp` out of context | 145.9, 144.8 MHz | 120 MHz | met | runs/ooc-mask-warp, RTL of 911ee54 |
| `evidence_path`, `refine_path` out of context | 157.9, 146.1 MHz (seed 1) | 120 MHz | met | doc/evidence_path.rst (3f41c8d), doc/refine_path.rst (6386a7e) |
| `mem_system` out of context, memory clock | 171.26, 173.04, 174.13 MHz (seeds 1 to 3) | 177 MHz | missed by 1.6 to 3.3% (known issue 3) | runs/ooc-mem-system, RTL of 20d08ee |
| `frame_ctrl` out of context | 164.47, 162.50 MHz (seeds 1, 2) | 120 MHz | met | runs/ooc-frame-ctrl, RTL of 1cb437f |
| Full image, memory clock | 153.00, 153.87, 141.54, 139.18 MHz (seeds 1 to 4) | 133.35 MHz | met | runs/image, run 16 (20d08ee) |
| Full image, core clock | 96.29, 97.61, 93.21, 96.77 MHz (seeds 1 to 4) | 90 MHz | met | runs/image, run 16 (20d08ee) |
| Full image, receive and display clocks | at least 124.66 and 111.04 MHz on seeds 1 to 4 | 74.25 MHz | met | runs/image, run 16 (20d08ee) |
| Full image, crossing check | pass on seeds 1 to 4 | | met | `scripts/check_crossings.py` on run 16 (20d08ee) |
| Full image, hold | not reported by nextpnr 0.11.1 | every clock | unchecked | |
| Full image utilization | 39,176 LUT cells, 32,940 flip-flops, 151 of 208 DP16KD, 61 of 156 MULT18X18D, 4 PLLs | about 53,000 LUTs, 164 EBR (estimates) | | runs/image, run 16 (20d08ee) |
| Mask completion after the last line, full length | 20.62 line times on every frame (`MASK_LATENCY_MAX` reads 21) | 45 working, 64 limit | met | runs/full-frame, `make full-frame` on d33c2f8 (RTL of 20d08ee) |
| Core clocks per row pair, full length | 1950 (1920 plus 30 of fill), mean and maximum over 1620 pairs | 1920 plus fill | met | runs/full-frame, d33c2f8 |
| Full-length masks against the model | 0 differing pixels in 3 masks in memory and 2 on the output link | bit-exact | met | runs/full-frame, d33c2f8 |
| Masks after a loss and relock against the model | 27 masks after 9 relocks, 0 differing pixels in memory and on the output link | bit-exact | met | top-level loss tests in the CI run of f196fad |
| Full path latency, computed | 20.6 line times at 1080p60 | 45 | met, and measured as above | doc/refine_path.rst (6386a7e) |
| Murphi models of the buffer hand-off | 9 runs, each with its expected result, longest 249 s on a busy machine | under 5 min | met | doc/buffers.rst, `make model` on the model of f20edf3 (outside CI) |
| Top-level tests | 25 of 25 pass; `relock_claim_race` fails on 56573e5 | | met | CI run of 05c108f (RTL of 20d08ee) |
| Unit suites | 15 of 15 pass, with the claim size cases of the display (39 checks) and memory (17 runs) suites | | met | CI run of 05c108f (RTL of 20d08ee) |
| SDRAM I/O budget at 123.75 degrees | luma least +0.08 ns; mask lanes 0 to 2 -0.42 ns write setup, -0.38 ns read setup | every margin positive | missed (known issue 6) | doc/sdram.rst (I/O timing), assumed figures |
| Display frames around a `RELOCK` to a new size | 0 of 9 placed claims send a mask of the old size (6 of 9 sent it with `REFINED` 1 on 56573e5) | never | met | `relock_claim_race` on 20d08ee |

### CI

`make ci` on a clean clone of 05c108f (RTL of 20d08ee) with an empty HOME
(the run that CI performs) exited 0 and printed `47 passed, 0 failed`:
lint, the Python tests (with the pin check), all 15 unit suites, all 25
top-level tests, image synthesis with the local-reset check, place and
route of seed 1 (every clock met, memory clock 153.00 MHz, core clock
96.29 MHz), packing, the routed crossing check, and the planted faults. It
took 21 minutes. The same run on b769aff (same RTL and tests) gave the same
result.

| Top-level test | Result on 05c108f |
|---|---|
| monitor_faults, word_model, spi_protocol (bench self-tests) | pass |
| serial_skew | pass |
| single_bit_errors | pass |
| crc_burst_then_clean, clock_stop, frame_slip, bad_line_per_frame | pass |
| display_drift | pass |
| domain_resets | pass |
| mem_reset_mid_burst | pass |
| spi_mid_frame | pass |
| display_sweep | pass |
| steady_state | pass |
| relock_resize | pass |
| crc_symbol_error, long_line, short_line, wrong_length_burst | pass |
| memory_reset_long, write_fifo_overflow, rows_queued_at_ready, loss_cuts_last_burst | pass |
| relock_claim_race | pass |

Every test with a loss compares the masks of the three frames after relock
with the model, in the mask SDRAM and on the output link.

## Known issues

Each item gives its reason. `tests/known_failures.txt` holds the failing
checks that CI tolerates, and every line there is also here. It lists none.

1. **Timing margin of the full image.** Run 16 (20d08ee) meets every
   clock on all four seeds, with 4.4% left on the memory clock and 3.6% on
   the core clock on the worst seeds (runs/image). The paths left are
   placement spread, about 80% of each in routing. Between runs 12 and 13 a
   single gate moved two seeds across their targets, so a later change can
   put seed 1, the only seed that CI routes (96.29 and 153.00 MHz in run
   16), under a target, and CI then fails.
2. **Hold timing is unchecked.** nextpnr 0.11.1 reports no hold analysis for
   the ECP5, so no run here shows hold met.
3. **Memory system out of context.** At 20d08ee `mem_system` alone reaches
   171.26, 173.04 and 174.13 MHz against 177 MHz (a third over 133.33) on
   seeds 1 to 3 (runs/ooc-mem-system). On every seed the worst path is a
   write FIFO's block RAM read port without its output register (4.26 ns
   clock to output) into the FIFO's registered head, 1.2 to 1.3 ns away. The
   block RAM output register would change every FIFO's latency and has not
   been tried. In the full image this path is not the worst on any seed of
   run 16.
4. **Full-length run coverage.** `make full-frame` runs a clean link at one
   display phase on one seed, compares the last mask in memory only, and
   times only the first stage of the pixel path per row pair.
5. **Release items not done:** line coverage and the gate-level smoke test.
   The Icarus four-state run (`tests/top/run_icarus_x.sh`) passed outside CI
   on the RTL of 20d08ee, and is not in CI.
6. **Mask SDRAM I/O budget not met, and assumed figures.** With the assumed
   figures of doc/sdram.rst (I/O timing), the chosen 123.75 degrees and
   `MEM_READ_LATENCY` 5 give the luma memory positive margins everywhere
   (least +0.08 ns, command setup), but the mask memory's byte lanes 0 to 2
   miss by -0.42 ns (write setup) and -0.38 ns (read setup). Their pins are
   on the other edge of the die from the mask clock pin, and both memories
   share one shifted clock and one capture clock, so no single phase meets
   both directions. A separate phase for the mask SDRAM clock together with
   a later capture clock for those lanes is the remedy, and is not built.
   The SDRAM figures are JEDEC-style figures for a -7 part, because the
   IS42S32160F datasheet was not read, and the FPGA I/O, PLL and board
   figures are assumed too. The IDDR71B and ODDR71B bit order (Q0 and D0
   first on the wire) is assumed from the generic DDR primitives and must be
   confirmed on the board.
7. **Board notes.** Every bank 8 ball carries a configuration function, so
   the six control pins are at the bottom of bank 6. The display oscillator
   sits on the upper-right PLL input C18 in bank 2, so it must be a 2.5 V
   part.
8. **Output-link monitor.** A display frame claimed before the expected
   masks of a test exist is logged with 0 mismatches but is not compared.
9. **Loss in mid-row at top level.** The flush of the write FIFOs at a loss
   is checked with a luma row cut short in `clock_stop` and the receive
   reset of `domain_resets`. A mask row cut short is checked in the memory
   unit bench only.
10. **Murphi model scope.** The buffer model is cut to a one-message core
    crossing and frame numbers modulo 3, and commands that the core never
    sends are not model-checked (doc/buffers.rst).
11. **Narrow frames.** At a width of 64 and the fastest line rate, the warp
    would need two mask rows in about 110 clocks, which is not bounded. A
    late row sets `PATH_FAULTS` bit 3.
12. **Per-block vector confidence** is not built. The record fields are
    reserved and ignored.
13. **Budgets.** `spi_regs` alone is about 1,470 LUT4, nearly the 1,500 that
    the estimate gives registers, counters and recovery together, and
    `link_rx` is about 1,548 LUT4 and 298 CCU2C against 2,500 for the whole
    receive unit.
14. **Repeated code.** `frame_ctrl` opens the next frame's previous luma and
    prior mask with two copies of one small state machine (ask, answer, late
    answer, switch at the frame start), and routes the two read ports with
    two copies of one multiplexer. `refine_path` repeats the input registers
    and the divergence and evidence instances of `evidence_path`. The unit
    `run.sh` scripts and several testbenches repeat the same build and
    summary steps. The local reset register of `row_reader` repeats one
    copy of `reset_copies`, and could be an instance of it. Each could be one
    shared piece. The RTL ones were left because any netlist change moves
    the placement, and the timing margin on some seeds is small (item 1).
    The scripts and testbenches were not reworked in the time of this work.
    Two more came with the write-stream repair (1cb437f): `mask_channel`
    latches each restart's row length and row count in registers of its own,
    beside the same values that its `row_writer` latches at the same restart,
    and could take them from the writer; and `frame_ctrl` emits a luma word
    from two branches (packing and short-row padding) with the same five
    updates. Both were left because any netlist change needs a new place and
    route, and one gate moved two seeds across their targets between runs 12
    and 13 (item 1).
15. **Frame number wrap under cut frames.** The reader opens only the newest
    complete buffer by its 8-bit frame number. A run of 255 frames in a row
    not stored whole, with no loss, would let it open a 256-frame-old buffer.
    The design bounds such runs to one (a second damaged frame in a row is a
    loss), and the Murphi model checks the bound of one, not the wrap.
16. **Row reader idle flag.** Since 20d08ee a row reader's `idle` output
    does not count a word still in its push register. No reader's `idle` is
    connected, so nothing acts on it. Adding the term changes the netlist
    (62 more cells after synthesis), so it was left for the next place and
    route.
