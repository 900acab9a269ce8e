import argparse
import os
import sys

import numpy as np

from brachiopod_model import files, steps
from brachiopod_model.generator import make_sequence
from brachiopod_model.model import FULL, finish, prepare, refine_pair, run_sequence
from brachiopod_model.registers import Registers, square_shape

PLAN_FIELDS = ("width", "height", "line_time", "span", "blank", "first_line", "ssd_threshold", "ssd_shift",
               "div_threshold", "blend_weight", "edge_threshold", "force_all_clear", "mask_valid",
               "prior_present", "ready_mode", "guide_low", "guide_high", "vote_low", "vote_high",
               "latency_low", "latency_high", "valid_percent", "stall_first", "stall_last")


def port_words(codes, bwd_negate):
    """The divergence read port of the vector buffer: clamped f and b', {fx, fy, bx, by}."""
    fx, fy, bx, by = (np.asarray(v, dtype=np.int64) for v in steps.receive_vectors(*codes, bwd_negate))
    return (fx & 0xFF) << 22 | (fy & 0x7F) << 15 | (bx & 0xFF) << 7 | (by & 0x7F)


def forward_words(codes):
    """Clamped forward vector of each block as the error path gives it, {fx, fy}."""
    fx, fy, _, _ = (np.asarray(v, dtype=np.int64) for v in steps.receive_vectors(*codes, 1))
    return (fx & 0xFF) << 7 | (fy & 0x7F)


def mask_words(mask):
    height, width = mask.shape
    nibbles = (np.asarray(mask, dtype=np.int64) & 0xF).reshape(height, width // 8, 8)
    words = np.zeros((height, width // 8), dtype=np.int64)
    for pixel in range(8):
        words |= nibbles[:, :, pixel] << (4 * pixel)
    return words


class Sequence:
    """A generated sequence with the model's full-mode masks as run_sequence gives them."""

    def __init__(self, scenario, width, height, seed, registers):
        generated = make_sequence(scenario, width, height, 4, seed, wrong_fraction=0.1)
        self.frames = generated.frames
        self.codes = generated.codes
        self.masks = [result.mask for result in run_sequence(self.frames, self.codes, registers, mode=FULL)]
        self.name = f"{scenario} {width}x{height} seed {seed}"

    def pair(self, index, registers, prior, mask_valid=True):
        """Inputs and expected mask of mask index, with the given prior (None when absent)."""
        prev, cur, codes = self.frames[index - 1], self.frames[index], self.codes[index]
        prepared = prepare(prev, cur, codes, registers)
        if mask_valid:
            expected = refine_pair(prev, cur, codes, registers, prior, FULL).mask
        else:
            expected = refine_pair(None, cur, codes, registers, prior, FULL).mask
        return prepared, codes, expected


def write_frame(folder, index, prepared, codes, registers, prior, expected, timing, mask_valid=True):
    height, width = prepared["guide_luma"].shape
    present = prior is not None
    files.write_hex(os.path.join(folder, f"ssd_f_{index}.hex"), prepared["ssd_forward"], 6)
    files.write_hex(os.path.join(folder, f"ssd_b_{index}.hex"), prepared["ssd_backward"], 6)
    files.write_hex(os.path.join(folder, f"guide_{index}.hex"), prepared["guide_luma"], 2)
    files.write_hex(os.path.join(folder, f"vec_{index}.hex"), port_words(codes, registers.BWD_NEGATE), 8)
    files.write_hex(os.path.join(folder, f"fwd_{index}.hex"), forward_words(codes), 4)
    files.write_hex(os.path.join(folder, f"prior_{index}.hex"),
                    prior if present else np.zeros((height, width), dtype=np.int64), 1)
    files.write_hex(os.path.join(folder, f"expect_{index}.hex"), mask_words(expected), 8)
    plan = dict(timing, width=width, height=height, ssd_threshold=registers.SSD_THRESHOLD,
                ssd_shift=registers.SSD_SHIFT, div_threshold=registers.DIV_THRESHOLD,
                blend_weight=registers.BLEND_WEIGHT, edge_threshold=registers.EDGE_THRESHOLD,
                force_all_clear=registers.FORCE_ALL_CLEAR, mask_valid=int(mask_valid), prior_present=int(present),
                guide_low=registers.GUIDE_SHAPE & 0xFFFFFFFF, guide_high=registers.GUIDE_SHAPE >> 32,
                vote_low=registers.VOTE_SHAPE & 0xFFFFFFFF, vote_high=registers.VOTE_SHAPE >> 32)
    nonzero = int(np.count_nonzero(expected))
    print(f"frame {index}: {width}x{height}, prior {'present' if present else 'absent'}, "
          f"{nonzero} non-zero mask pixels, signs {np.unique(np.sign(expected)).tolist()}")
    return [plan[name] for name in PLAN_FIELDS]


def timing(width, line_time=None, span=None, blank=24, first_line=0, ready_mode=1, latency=(20, 500, 75),
           stalls=(0, -1)):
    # Without line_time, the fastest input that the error path accepts.
    line_time = line_time or width // 2 + 11
    span = span or width // 2
    low, high, valid_percent = latency
    return dict(line_time=line_time, span=span, blank=blank, first_line=first_line, ready_mode=ready_mode,
                latency_low=low, latency_high=high, valid_percent=valid_percent, stall_first=stalls[0],
                stall_last=stalls[1] & 0xFFFFFFFF)


def cleared_evidence_mask(prepared, registers, prior):
    """The mask that clearing the evidence alone would give: the warped prior through blend and vote."""
    height, width = prepared["guide_luma"].shape
    warped = steps.warp(prior, prepared["pfx"], prepared["pfy"])
    blended = steps.blend(np.zeros((height, width), dtype=np.int32), warped, registers.blend_weight())
    guide = steps.guide(prepared["guide_luma"], registers.GUIDE_SHAPE)
    return steps.vote(blended, prepared["guide_luma"], guide, registers.VOTE_SHAPE, registers.EDGE_THRESHOLD)


def write_plan(folder, plan):
    with open(os.path.join(folder, "plan.hex"), "w") as handle:
        for row in plan:
            handle.write(" ".join(f"{value:08x}" for value in row) + "\n")
    print(f"{len(plan)} frames written to {folder}")


def full_cases(folder, seed):
    os.makedirs(folder, exist_ok=True)
    plan = []
    defaults = Registers()
    scene = Sequence("mixed", 1920, 48, seed, defaults)
    line_1080p = dict(line_time=1334, span=1164)

    # RECURSION, THE FIRST MASK WITHOUT A PRIOR
    masks = [None]
    for index in (1, 2, 3):
        prepared, codes, expected = scene.pair(index, defaults, masks[-1])
        if not np.array_equal(expected, scene.masks[index]):
            raise SystemExit(f"{scene.name}: mask {index} differs from run_sequence")
        plan.append(write_frame(folder, len(plan), prepared, codes, defaults, masks[-1], expected,
                                timing(1920, **line_1080p)))
        masks.append(expected)

    # FORCED CLEAR, THEN ITS ALL-CLEAR MASK AS THE PRIOR
    # A weight of 8 lets the prior through the blend, so a clear applied to
    # the evidence alone would leave a non-zero mask here.
    weighted = Registers(BLEND_WEIGHT=8)
    forced = Registers(BLEND_WEIGHT=8, FORCE_ALL_CLEAR=1)
    prepared, codes, expected = scene.pair(2, forced, masks[1])
    leaked = int(np.count_nonzero(cleared_evidence_mask(prepared, forced, masks[1])))
    if np.count_nonzero(expected) or not leaked:
        raise SystemExit(f"{scene.name}: the forced case does not tell the two clear points apart")
    print(f"forced clear: {leaked} pixels would stay non-zero with the evidence cleared instead")
    plan.append(write_frame(folder, len(plan), prepared, codes, forced, masks[1], expected,
                            timing(1920, **line_1080p, ready_mode=0)))
    zeros = np.zeros_like(expected)
    prepared, codes, expected = scene.pair(3, weighted, zeros)
    plan.append(write_frame(folder, len(plan), prepared, codes, weighted, zeros, expected,
                            timing(1920, **line_1080p)))

    # INVALID MASK, THEN NO PRIOR
    prepared, codes, expected = scene.pair(2, weighted, masks[1], mask_valid=False)
    if np.count_nonzero(expected) or not np.count_nonzero(cleared_evidence_mask(prepared, weighted, masks[1])):
        raise SystemExit(f"{scene.name}: the invalid case does not tell the two clear points apart")
    plan.append(write_frame(folder, len(plan), prepared, codes, weighted, masks[1], expected,
                            timing(1920, **line_1080p), mask_valid=False))
    prepared, codes, expected = scene.pair(3, weighted, None)
    plan.append(write_frame(folder, len(plan), prepared, codes, weighted, None, expected,
                            timing(1920, **line_1080p)))

    # SECOND SCENE AT THE FASTEST LINES, OTHER REGISTERS
    # The fastest lines need 40 blanking lines, because the last pairs and the
    # vote flush take about 14 W clocks after the last row.
    tuned = Registers(SSD_THRESHOLD=150, SSD_SHIFT=7, DIV_THRESHOLD=24, BLEND_WEIGHT=11, EDGE_THRESHOLD=50,
                      GUIDE_SHAPE=square_shape(5), VOTE_SHAPE=square_shape(5), BWD_NEGATE=1)
    other = Sequence("opposing", 1920, 48, seed + 1, tuned)
    prior = None
    for index in (1, 2):
        prepared, codes, expected = other.pair(index, tuned, prior)
        if not np.array_equal(expected, other.masks[index]):
            raise SystemExit(f"{other.name}: mask {index} differs from run_sequence")
        plan.append(write_frame(folder, len(plan), prepared, codes, tuned, prior, expected,
                                timing(1920, blank=40, ready_mode=index - 1, latency=(20, 300, 60))))
        prior = expected

    # STALLS UP TO THE ALLOWANCE IN PAIRS 13 TO 16, WHICH COME BACK TO BACK
    prepared, codes, expected = scene.pair(1, defaults, None)
    plan.append(write_frame(folder, len(plan), prepared, codes, defaults, None, expected,
                            timing(1920, **line_1080p, ready_mode=2, stalls=(13, 16))))
    write_plan(folder, plan)


def small_cases(folder, seed):
    os.makedirs(folder, exist_ok=True)
    plan = []
    registers = Registers(BLEND_WEIGHT=12, EDGE_THRESHOLD=40)
    scene = Sequence("contrast", 64, 16, seed + 3, registers)
    prior = None
    for index in (1, 2, 3):
        prepared, codes, expected = scene.pair(index, registers, prior)
        if not np.array_equal(expected, scene.masks[index]):
            raise SystemExit(f"{scene.name}: mask {index} differs from run_sequence")
        plan.append(write_frame(folder, len(plan), prepared, codes, registers, prior, expected,
                                timing(64, line_time=120, ready_mode=index % 2, latency=(5, 60, 60))))
        prior = expected

    # STALLS UP TO THE ALLOWANCE IN EVERY PAIR
    prepared, codes, expected = scene.pair(1, registers, None)
    plan.append(write_frame(folder, len(plan), prepared, codes, registers, None, expected,
                            timing(64, line_time=120, ready_mode=2, stalls=(0, 7), latency=(5, 60, 60))))
    write_plan(folder, plan)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the refine path's test cases into a folder.")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args(argv)
    full_cases(os.path.join(args.folder, "full"), args.seed)
    small_cases(os.path.join(args.folder, "small"), args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
