import argparse
import os
import subprocess
import sys

import numpy as np

from brachiopod_model import files, steps
from brachiopod_model.model import EVIDENCE_ONLY, finish, refine_pair
from brachiopod_model.registers import Registers

SSD_MAX = 25 * 255 * 255
PLAN_FIELDS = ("width", "height", "line_time", "span", "blank", "first_line",
               "ssd_threshold", "ssd_shift", "div_threshold", "force_all_clear",
               "mask_valid", "ready_mode", "reset_at", "reset_before", "cut_at", "stall_first", "stall_last")

# x codes (8 bits) and y codes (7 bits) round zero, the clamp limits and beyond
X_CODES = [0x00, 0x01, 0xFF, 0x02, 0xFE, 0x3F, 0x40, 0x41, 0x7F, 0xC1, 0xC0, 0xBF, 0x80, 0x20, 0xE0]
Y_CODES = [0x00, 0x01, 0x7F, 0x1F, 0x20, 0x21, 0x3F, 0x61, 0x60, 0x5F, 0x40, 0x10, 0x70]


def port_words(codes, bwd_negate):
    """The divergence read port of the vector buffer: clamped f and b', {fx, fy, bx, by}."""
    fx, fy, bx, by = (np.asarray(v, dtype=np.int64) for v in steps.receive_vectors(*codes, bwd_negate))
    return (fx & 0xFF) << 22 | (fy & 0x7F) << 15 | (bx & 0xFF) << 7 | (by & 0x7F)


def mask_words(mask):
    height, width = mask.shape
    nibbles = (np.asarray(mask, dtype=np.int64) & 0xF).reshape(height, width // 8, 8)
    words = np.zeros((height, width // 8), dtype=np.int64)
    for pixel in range(8):
        words |= nibbles[:, :, pixel] << (4 * pixel)
    return words


def evidence_mask(ssd_forward, ssd_backward, codes, registers, mask_valid):
    """Evidence-mode mask from SSDs and vector codes, through the model's own steps."""
    if not mask_valid or registers.FORCE_ALL_CLEAR:
        return np.zeros_like(ssd_forward)
    fx, fy, bx, by = steps.receive_vectors(*codes, registers.BWD_NEGATE)
    prepared = {
        "divergence": steps.divergence(fx, fy, bx, by),
        "ssd_forward": ssd_forward,
        "ssd_backward": ssd_backward,
        "guide_luma": np.zeros_like(ssd_forward),
    }
    mask, _ = finish(prepared, registers, None, mode=EVIDENCE_ONLY)
    return mask


def edge_vectors(rng, rows, columns):
    fx = rng.integers(0, 256, (rows, columns))
    fy = rng.integers(0, 128, (rows, columns))
    bx = rng.integers(0, 256, (rows, columns))
    by = rng.integers(0, 128, (rows, columns))

    # sweep of the codes along two block rows
    for column in range(columns):
        fx[rows // 2, column] = X_CODES[column % len(X_CODES)]
        fy[rows // 2, column] = Y_CODES[(column // 3) % len(Y_CODES)]
        bx[rows // 2 - 1, column] = X_CODES[(column // 2) % len(X_CODES)]
        by[rows // 2 - 1, column] = Y_CODES[column % len(Y_CODES)]

    # a diverging band and a converging band of opposing full-range motion
    third = max(columns // 3, 1)
    fx[:, :third] = 0x80
    bx[:, :third] = 0x40
    fx[:, third:2 * third] = 0x7F
    bx[:, third:2 * third] = 0xC0

    # largest vectors pointing out of the frame at its edges and corners
    fx[:, 0], fx[:, -1] = 0xC0, 0x40
    bx[:, 0], bx[:, -1] = 0x40, 0xC0
    fy[0, :], fy[-1, :] = 0x40, 0x3F
    by[0, :], by[-1, :] = 0x20, 0x60
    fy[0, 0], fy[-1, -1], fy[0, -1], fy[-1, 0] = 0x60, 0x20, 0x61, 0x1F
    return [v.astype(np.int64) for v in (fx, fy, bx, by)]


def edge_ssds(rng, height, width, threshold, shift):
    """Half uniform, half round the threshold and the saturation point, with exact ties."""
    shape = (height, width)
    uniform = rng.integers(0, SSD_MAX + 1, shape)
    near = threshold + rng.integers(-64, (8 << shift) + 64, shape)
    pick = rng.integers(0, 2, shape).astype(bool)
    forward = np.clip(np.where(pick, near, uniform), 0, SSD_MAX)
    backward = np.clip(forward + rng.integers(-(4 << shift), (4 << shift) + 1, shape), 0, SSD_MAX)
    tie = rng.integers(0, 8, shape) == 0
    backward = np.where(tie, forward, backward)
    forward[0, :16] = [0, SSD_MAX, threshold, threshold + 1, max(threshold - 1, 0), SSD_MAX, 0, SSD_MAX] * 2
    backward[0, :16] = [0, SSD_MAX, threshold, threshold + 1, threshold, 0, SSD_MAX, SSD_MAX] * 2
    return forward.astype(np.int64), backward.astype(np.int64)


def scene(folder, width, height, seed):
    """A generated sequence from the model's command line, frame 001."""
    subprocess.run([sys.executable, "-m", "brachiopod_model.cli", folder, "--width", str(width),
                    "--height", str(height), "--frames", "2", "--seed", str(seed), "--scenario", "mixed",
                    "--wrong", "0.1", "--steps"], check=True, stdout=subprocess.DEVNULL)
    manifest = files.read_manifest(folder)
    registers = manifest["registers"]
    shape = (height, width)
    blocks = (height // 8, width // 8)
    forward = files.read_hex(os.path.join(folder, "ssd_forward_001.hex"), shape, 6)
    backward = files.read_hex(os.path.join(folder, "ssd_backward_001.hex"), shape, 6)
    codes = files.unpack_records(files.read_hex(os.path.join(folder, "vectors_001.hex"), blocks, 8))
    expected = files.read_hex(os.path.join(folder, "mask_evidence_001.hex"), shape, 1, signed=True)

    # the same mask again from the luma through refine_pair, as a check on this script
    prev = files.read_hex(os.path.join(folder, "luma_000.hex"), shape, 2)
    cur = files.read_hex(os.path.join(folder, "luma_001.hex"), shape, 2)
    again = refine_pair(prev, cur, codes, registers, None, EVIDENCE_ONLY).mask
    if not np.array_equal(again, expected) or not np.array_equal(
            evidence_mask(forward, backward, codes, registers, True), expected):
        raise SystemExit(f"{folder}: evidence masks of the model do not agree")
    return forward, backward, codes, registers, prev, cur


def write_frame(folder, index, forward, backward, codes, registers, mask_valid, timing, expected=None):
    if expected is None:
        expected = evidence_mask(forward, backward, codes, registers, mask_valid)
    files.write_hex(os.path.join(folder, f"ssd_f_{index}.hex"), forward, 6)
    files.write_hex(os.path.join(folder, f"ssd_b_{index}.hex"), backward, 6)
    files.write_hex(os.path.join(folder, f"vec_{index}.hex"), port_words(codes, registers.BWD_NEGATE), 8)
    files.write_hex(os.path.join(folder, f"expect_{index}.hex"), mask_words(expected), 8)
    height, width = forward.shape
    plan = dict(timing, width=width, height=height, ssd_threshold=registers.SSD_THRESHOLD,
                ssd_shift=registers.SSD_SHIFT, div_threshold=registers.DIV_THRESHOLD,
                force_all_clear=registers.FORCE_ALL_CLEAR, mask_valid=int(mask_valid))
    nonzero = int(np.count_nonzero(expected))
    signs = np.unique(np.sign(expected)).tolist()
    print(f"frame {index}: {width}x{height}, {nonzero} non-zero mask pixels, signs {signs}")
    return [plan[name] for name in PLAN_FIELDS]


def timing(width, line_time=None, span=None, blank=24, first_line=2, ready_mode=1, reset_at=0xFFFFFFFF,
           reset_before=0, cut_at=0xFFFFFFFF, stalls=(0, -1)):
    # The fastest input that the error path accepts: two rows in no less than W
    # clocks, and a row start W + 33 clocks after the end of the row three before.
    fastest = width // 2 + 11
    line_time = line_time or fastest
    span = span or width // 2
    return dict(line_time=line_time, span=span, blank=blank, first_line=first_line, ready_mode=ready_mode,
                reset_at=reset_at, reset_before=reset_before, cut_at=cut_at, stall_first=stalls[0],
                stall_last=stalls[1] & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    plan = []

    # SCENE AT 1080P60 LINE TIMING
    forward, backward, codes, scene_registers, prev, cur = scene(os.path.join(args.folder, "scene"),
                                                                 1920, 48, args.seed)
    plan.append(write_frame(args.folder, 0, forward, backward, codes, scene_registers, True,
                            timing(1920, line_time=1334, span=1164, first_line=0)))

    # EDGE FRAMES
    geometry = [
        (1920, 48, Registers(SSD_THRESHOLD=300, SSD_SHIFT=7, DIV_THRESHOLD=100), timing(1920)),
        (1920, 48, Registers(SSD_THRESHOLD=0, SSD_SHIFT=0, DIV_THRESHOLD=0, BWD_NEGATE=0),
         timing(1920, ready_mode=0)),
        (256, 160, Registers(SSD_THRESHOLD=65535, SSD_SHIFT=15, DIV_THRESHOLD=4095), timing(256)),
        (64, 64, Registers(SSD_THRESHOLD=1000, SSD_SHIFT=4, DIV_THRESHOLD=40), timing(64, first_line=0)),
    ]
    edges = []
    for width, height, registers, frame_timing in geometry:
        edge_codes = edge_vectors(rng, height // 8, width // 8)
        edge_forward, edge_backward = edge_ssds(rng, height, width, registers.SSD_THRESHOLD, registers.SSD_SHIFT)
        edges.append((edge_forward, edge_backward, edge_codes, registers))
        plan.append(write_frame(args.folder, len(plan), edge_forward, edge_backward, edge_codes, registers,
                                True, frame_timing))

    # SCENE FORCED CLEAR, THEN WITHOUT VALID PREVIOUS LUMA
    forced = Registers(**dict(scene_registers.as_dict(), FORCE_ALL_CLEAR=1))
    forced_mask = refine_pair(prev, cur, codes, forced, None, EVIDENCE_ONLY).mask
    plan.append(write_frame(args.folder, len(plan), forward, backward, codes, forced, True,
                            timing(1920, line_time=1334, span=1164), forced_mask))
    invalid_mask = refine_pair(None, cur, codes, scene_registers, None, EVIDENCE_ONLY).mask
    plan.append(write_frame(args.folder, len(plan), forward, backward, codes, scene_registers, False,
                            timing(1920), invalid_mask))

    # RESETS
    # A reset in the middle of pair 20, while the engine computes block row 3,
    # then a reset that ends in the clock before the next frame_start.
    reset_at = 2 + 39 * 1334 + 1164 + 53 + 700
    plan.append(write_frame(args.folder, len(plan), forward, backward, codes, scene_registers, True,
                            timing(1920, line_time=1334, span=1164, reset_at=reset_at)))
    plan.append(write_frame(args.folder, len(plan), forward, backward, codes, scene_registers, True,
                            timing(1920, line_time=1334, span=1164, reset_before=1)))

    # A FRAME CUT SHORT BY THE NEXT FRAME_START
    plan.append(write_frame(args.folder, len(plan), forward, backward, codes, scene_registers, True,
                            timing(1920, line_time=1334, span=1164, cut_at=reset_at)))
    plan.append(write_frame(args.folder, len(plan), *edges[0], True, timing(1920)))

    # STALLS UP TO THE ALLOWANCE
    # Ready low for 0.75 W - 3 clocks once in each of pairs 13 to 16 of a
    # full-width frame, where the last 10 pairs come back to back, and once in
    # every pair of a narrow frame.
    for width, height, registers, stalls, first_line in (
            (1920, 40, Registers(SSD_THRESHOLD=300, SSD_SHIFT=7, DIV_THRESHOLD=100), (13, 16), 2),
            (64, 64, Registers(SSD_THRESHOLD=1000, SSD_SHIFT=4, DIV_THRESHOLD=40), (0, 31), 0)):
        stall_codes = edge_vectors(rng, height // 8, width // 8)
        stall_forward, stall_backward = edge_ssds(rng, height, width, registers.SSD_THRESHOLD, registers.SSD_SHIFT)
        line = dict(line_time=1334, span=1164) if width == 1920 else {}
        plan.append(write_frame(args.folder, len(plan), stall_forward, stall_backward, stall_codes, registers, True,
                                timing(width, first_line=first_line, ready_mode=2, stalls=stalls, **line)))

    with open(os.path.join(args.folder, "plan.hex"), "w") as handle:
        for row in plan:
            handle.write(" ".join(f"{value:08x}" for value in row) + "\n")
    print(f"{len(plan)} frames written to {args.folder}")



if __name__ == "__main__":
    main()
