#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import msr_model as model  # noqa: E402


# FILE LAYOUT
MAGIC = 0x4D5352
VERSION = 1
HEADER_WORDS = 16
FRAME_WORDS = 32
ACTION_WORDS = 16
NONE = (1 << 36) - 1

FLAG_TUSER = 1 << 0
FLAG_ENHANCED = 1 << 1
FLAG_IGNORED = 1 << 2
FLAG_STATUS = 1 << 3
FLAG_STATS = 1 << 4
FLAG_VARIANT = 1 << 5
FLAG_RESET_BEFORE = 1 << 6
FLAG_SURR_CHECK = 1 << 7
FLAG_SURR = 1 << 8
FLAG_STAT_CHECK = 1 << 9
FLAG_STAT = 1 << 10
FLAG_ENH_CHECK = 1 << 11
FLAG_ENH = 1 << 12
FLAG_COUNT_CHECK = 1 << 13
FLAG_RESET_OFFLINE = 1 << 14
FLAG_RESET_HELD = 1 << 15
FLAG_EITHER = 1 << 16
FLAG_NO_GAPS = 1 << 17

ACTION_COMMIT = 1
ACTION_COMMIT_ERROR = 2
ACTION_BUSY = 3
ACTION_BUSY_POLL = 4
ACTION_PRESETN = 5
ACTION_PRESETN_TUSER = 6
ACTION_RSTN_APB = 7
ACTION_RSTN_POLL = 8
ACTION_STATUS_KEEP = 9
ACTION_TRIAL_STATUS = 10
ACTION_RSTN_COMMIT = 11

LINE_BLANK = 0xFFFF

SCENE_NIGHT = model.SCENE_NIGHT
SCENE_FLAT = model.SCENE_FLAT
SCENE_SPREAD = model.SCENE_SPREAD


def config(width, height, **fields):
    result = dict(model.DEFAULT_CONFIG)
    result["width"] = width
    result["height"] = height
    result.update(fields)
    return result


def blank_for(width, height):
    return model.run_bound(width, height) + 256


def status_flags(result):
    flags = 0
    if result.status_check:
        flags |= FLAG_STATUS
        if result.stats is not None:
            flags |= FLAG_STATS
        if result.surr_valid is not None:
            flags |= FLAG_SURR_CHECK | (FLAG_SURR if result.surr_valid else 0)
        if result.stat_valid is not None:
            flags |= FLAG_STAT_CHECK | (FLAG_STAT if result.stat_valid else 0)
        if result.enhancing is not None:
            flags |= FLAG_ENH_CHECK | (FLAG_ENH if result.enhancing else 0)
        if result.frame_count is not None:
            flags |= FLAG_COUNT_CHECK
    return flags


def same_state(first, second):
    scalars = ("active", "surr_valid", "stat_valid", "p1", "p99", "gain", "frame_count", "events", "running",
               "open_frame", "pending")
    if any(getattr(first, name) != getattr(second, name) for name in scalars):
        return False
    return all(np.array_equal(a, b) for a, b in zip(first.surrounds, second.surrounds))


class Plan:
    """A bench run: frames as sent, APB actions, and the model's expectations."""

    def __init__(self, name, hblank=8, gap_rate=0, gap_seed=1, sections=2):
        self.name = name
        self.hblank = hblank
        self.gap_rate = gap_rate
        self.gap_seed = gap_seed
        self.gaps = True
        self.msr = model.Msr(sections)
        self.msr.pixel_reset()
        self.frames = []
        self.actions = []
        self.data = []
        self.data_size = 0
        self.scene_index = 0

    # actions
    def action(self, frame, line, kind, cfg=None, value=0):
        self.actions.append((frame, line, kind, cfg, value))

    def commit(self, cfg, frame=-1, line=0):
        okay = self.msr.commit(cfg)
        self.action(frame, line, ACTION_COMMIT if okay else ACTION_COMMIT_ERROR, cfg)
        return okay

    def commit_error(self, cfg, frame, line):
        okay = self.msr.commit(cfg)
        assert not okay
        self.action(frame, line, ACTION_COMMIT_ERROR, cfg)

    # frames
    def frame(self, scene=SCENE_NIGHT, width=None, height=None, blank=None, expect=None, check=True, **options):
        active = self.msr.transfer if self.msr.pending else self.msr.active
        width = active["width"] if width is None else width
        height = active["height"] if height is None else height
        if blank is None:
            blank = blank_for(max(width, 64), max(height, 16))
            blank = max(blank, blank_for(active["width"], active["height"]))
        sent = model.Frame(scene, width, height, self.scene_index, blank=blank, seed=self.gap_seed, **options)
        sent.no_gaps = not self.gaps
        self.scene_index += 1
        result = self.msr.frame(sent, check=check)
        if expect is not None:
            state = "I" if result.ignored else ("E" if result.enhanced else "P")
            assert state == expect, (self.name, len(self.frames), state, expect)
        self.frames.append((sent, result, None))
        return result

    def trial_frame(self, pending_config, **options):
        """A frame whose set is either the pending one or the active one (presetn under a commit)."""
        applied = self.msr.copy()
        skipped = self.msr.copy()
        skipped.apb_reset()
        applied.xfer_valid = False
        active = self.msr.active
        sent = model.Frame(SCENE_NIGHT, active["width"], active["height"], self.scene_index,
                           blank=blank_for(active["width"], active["height"]), seed=self.gap_seed, **options)
        self.scene_index += 1
        result_applied = applied.frame(sent, check=False)
        result_skipped = skipped.frame(sent, check=False)
        assert result_applied.enhanced and result_skipped.enhanced
        assert applied.active == dict(pending_config)
        self.msr = applied
        self.frames.append((sent, result_applied, result_skipped))
        self.shadow = skipped
        return result_applied

    def window_trial(self, idle):
        """A frame whose tuser comes idle clocks after the previous frame's last beat, near the end of
        that frame's engine run. Either outcome is modelled over this frame and the next (overrun or
        enhanced), and the bench takes the one that STATUS shows during the frame. The third frame is
        enhanced in both."""
        before, result, _ = self.frames[-1]
        assert result.enhanced and result.events == 0 and not self.msr.running
        before.blank = idle - self.hblank
        result.status_check = False
        enhanced = self.msr
        overrun = self.msr.copy()
        overrun.running = True
        trial = len(self.frames)
        active = self.msr.active
        for step in range(3):
            sent = model.Frame(SCENE_NIGHT, active["width"], active["height"], self.scene_index,
                               blank=blank_for(active["width"], active["height"]), seed=self.gap_seed)
            sent.no_gaps = not self.gaps
            self.scene_index += 1
            result_enhanced = enhanced.frame(sent)
            result_overrun = overrun.frame(sent)
            if step < 2:
                assert result_enhanced.enhanced and not result_overrun.enhanced
                assert result_enhanced.events == 0
                assert result_overrun.events == (model.STATUS_OVERRUN if step == 0 else 0)
                # the bench clears OVERRUN once it has read it during the trial frame
                result_overrun.events = 0
                sent.either_of = trial
                self.frames.append((sent, result_enhanced, result_overrun))
            else:
                assert result_enhanced.enhanced and result_overrun.enhanced
                assert np.array_equal(result_enhanced.pixels, result_overrun.pixels)
                assert result_enhanced.stats == result_overrun.stats
                self.frames.append((sent, result_enhanced, None))
        assert same_state(enhanced, overrun)
        self.action(trial, active["height"] // 2, ACTION_TRIAL_STATUS)
        return trial

    def make_identity(self):
        for sent, result, variant in self.frames:
            result.status_check = False
            if result.enhanced:
                lines = result.pixels.shape[0]
                red, green, blue = model.frame_pixels(sent, sent.width, lines)
                result.pixels = (red << 24) | (green << 12) | blue
                if variant is not None:
                    variant.pixels = result.pixels

    # output
    def words(self):
        header = [0] * HEADER_WORDS
        frame_base = HEADER_WORDS
        action_base = frame_base + FRAME_WORDS * len(self.frames)
        data_base = action_base + ACTION_WORDS * len(self.actions)
        header[0] = (MAGIC << 8) | VERSION
        header[1] = len(self.frames)
        header[2] = len(self.actions)
        header[3] = frame_base
        header[4] = action_base
        header[5] = self.hblank
        header[6] = self.gap_rate
        header[7] = self.gap_seed
        header[8] = self.msr.sections
        records = []
        data = []
        offset = data_base
        for sent, result, variant in self.frames:
            record = [0] * FRAME_WORDS
            flags = 0
            flags |= FLAG_TUSER if sent.tuser else 0
            flags |= FLAG_ENHANCED if result.enhanced else 0
            flags |= FLAG_IGNORED if result.ignored else 0
            flags |= FLAG_RESET_BEFORE if sent.reset_before else 0
            flags |= FLAG_RESET_OFFLINE if getattr(sent, "reset_offline", False) else 0
            flags |= FLAG_RESET_HELD if getattr(sent, "reset_held", False) else 0
            flags |= FLAG_NO_GAPS if getattr(sent, "no_gaps", False) else 0
            flags |= status_flags(result)
            record[1] = sent.width
            record[2] = sent.height
            record[3] = sent.scene
            record[4] = sent.seed
            record[5] = sent.index
            record[6] = sent.odd_line if sent.odd_line >= 0 else NONE
            record[7] = sent.odd_length
            record[8] = sent.extra_lines
            record[9] = sent.blank
            record[10] = result.error_beat if result.error_beat >= 0 else NONE
            record[13] = result.events
            record[14] = result.frame_count if result.frame_count is not None else 0
            if result.stats is not None:
                p1, p99, gain = result.stats
                record[15] = p1 & 0x3FFFF
                record[16] = p99 & 0x3FFFF
                record[17] = gain
            record[18] = sent.reset_line if sent.reset_line >= 0 else NONE
            if result.config is not None:
                record[20] = result.config["width"]
                record[21] = result.config["height"]
            either = getattr(sent, "either_of", None)
            if either is not None:
                # the overrun outcome: passed through, with its own status
                flags |= FLAG_EITHER
                record[19] = either
                record[22] = status_flags(variant)
                record[23] = variant.events
                if variant.stats is not None:
                    p1, p99, gain = variant.stats
                    record[24] = p1 & 0x3FFFF
                    record[25] = p99 & 0x3FFFF
                    record[26] = gain
            if result.enhanced:
                record[11] = offset
                data.append(result.pixels.ravel())
                offset += result.pixels.size
                if variant is not None and either is None:
                    flags |= FLAG_VARIANT
                    record[12] = offset
                    data.append(variant.pixels.ravel())
                    offset += variant.pixels.size
            record[0] = flags
            records.extend(record)
        actions = []
        ordered = sorted(self.actions, key=lambda item: (item[0], item[1]))
        for frame, line, kind, cfg, value in ordered:
            record = [0] * ACTION_WORDS
            record[0] = frame & NONE
            record[1] = line
            record[2] = kind
            record[3] = value
            if cfg is not None:
                fields = [cfg["width"], cfg["height"], cfg["enable"], *cfg["coef"], *cfg["weight"],
                          cfg["beta"], cfg["span_min"]]
                record[4:4 + len(fields)] = fields
            actions.extend(record)
        words = np.array(header + records + actions, dtype=np.int64)
        if data:
            words = np.concatenate([words] + [np.asarray(d, dtype=np.int64) for d in data])
        return words

    def write(self, path):
        words = self.words()
        with open(path, "w") as handle:
            handle.write("// Generated by tests/cases/gen_vectors.py from model/msr_model.py; do not edit\n")
            handle.write("\n".join(format(int(word), "09x") for word in words))
            handle.write("\n")
        return len(words)


# RUNS
def plan_workload(sections):
    plan = Plan("workload", hblank=4, sections=sections)
    plan.commit(config(128, 256))
    plan.action(-1, 0, ACTION_BUSY, value=1)
    for expect in "PPEE":
        plan.frame(expect=expect)
    return plan


def plan_gaps(sections):
    plan = Plan("gaps", hblank=8, gap_rate=48, gap_seed=7, sections=sections)
    plan.commit(config(96, 384))
    for expect in "PPE":
        plan.frame(expect=expect)
    return plan


def plan_heights(sections):
    plan = Plan("heights", hblank=8, gap_rate=48, gap_seed=3, sections=sections)
    sizes = [(64, 16), (64, 48), (96, 80), (64, 256)]
    plan.commit(config(*sizes[0]))
    for index, size in enumerate(sizes):
        plan.frame(expect="P")
        plan.frame(expect="P")
        plan.frame(expect="E")
        if index + 1 < len(sizes):
            plan.commit(config(*sizes[index + 1]), frame=len(plan.frames) - 1, line=1)
    return plan


def plan_flat(sections):
    plan = Plan("flat", hblank=8, sections=sections)
    plan.commit(config(64, 128, span_min=0))
    for expect in "PPEE":
        result = plan.frame(scene=SCENE_FLAT, expect=expect)
        if result.stats is not None:
            assert result.stats[2] == model.max_gain(0)
    plan.frame(scene=SCENE_NIGHT, expect="E")

    # every bin below the percentiles then counts towards P1 and P99
    plan.commit(config(64, 128, span_min=0, weight=(128, 128, 128)), frame=len(plan.frames) - 1, line=8)
    for expect in "EEE":
        plan.frame(scene=SCENE_SPREAD, expect=expect)
    return plan


def plan_commits(sections):
    plan = Plan("commits", hblank=8, sections=sections)
    plan.commit(config(64, 64))
    for expect in "PPE":
        plan.frame(expect=expect)

    # two commits in one frame
    changed = {"coef": (3000, 1500, 300), "span_min": 4096}
    second = config(64, 64, weight=(40, 130, 90), beta=32, **changed)
    third = config(64, 64, weight=(200, 10, 10), beta=150)
    plan.frame(expect="E", check=False)
    plan.commit(second, frame=3, line=8)
    plan.action(3, 8, ACTION_BUSY, value=1)
    plan.commit_error(third, frame=3, line=8)
    plan.action(3, 8, ACTION_BUSY_POLL, value=4)
    plan.frame(expect="E")
    assert plan.msr.active == second

    # illegal sizes, then enable off and on, which keeps both flags
    for width, height in ((100, 64), (32, 64), (2720, 64), (64, 8), (64, 1552), (64, 72)):
        plan.commit_error(config(width, height), frame=4, line=10)
    plan.action(4, 10, ACTION_BUSY, value=0)
    plan.commit(config(64, 64, enable=0, weight=(40, 130, 90), beta=32, **changed), frame=4, line=20)
    plan.frame(expect="P")
    plan.commit(config(64, 64, weight=(40, 130, 90), beta=32, **changed), frame=5, line=4)
    plan.frame(expect="E")
    return plan


def plan_pixel_reset(sections):
    plan = Plan("pixel_reset", hblank=8, sections=sections)
    plan.commit(config(64, 32, weight=(100, 60, 90), beta=80, coef=(2500, 900, 400)))
    for expect in "PPE":
        plan.frame(expect=expect)

    # rst_n in mid-frame with a beat in the first cycle after release
    plan.frame(expect="E", reset_line=20)
    plan.action(3, 20, ACTION_RSTN_APB)
    for expect in "PPE":
        plan.frame(expect=expect)

    # rst_n with the sensor off
    plan.msr.pixel_reset()
    plan.action(7, 0, ACTION_RSTN_POLL)
    result = plan.frame(expect="P")
    plan.frames[-1][0].reset_offline = True
    for expect in "PE":
        plan.frame(expect=expect)

    # rst_n released just before a tuser
    plan.frame(expect="I", reset_before=True)
    for expect in "PPE":
        plan.frame(expect=expect)

    # commit while rst_n is held low with the sensor off; the commit serves as the reload
    committed = config(96, 16, weight=(120, 60, 30), beta=40, coef=(1800, 700, 300))
    frame = len(plan.frames)
    assert plan.msr.active != committed
    assert plan.msr.commit(committed)
    plan.action(frame, 0, ACTION_RSTN_COMMIT, committed)
    plan.msr.pixel_reset()
    plan.action(frame, 0, ACTION_RSTN_POLL)
    plan.frame(expect="P")
    plan.frames[-1][0].reset_held = True
    assert plan.msr.active == committed
    for expect in "PE":
        plan.frame(expect=expect)
    return plan


def plan_presetn(sections):
    plan = Plan("presetn", hblank=8, sections=sections)
    plan.commit(config(64, 32, weight=(70, 90, 110), beta=72))
    for expect in "PPE":
        plan.frame(expect=expect)

    # presetn in mid-traffic
    plan.action(3, 10, ACTION_PRESETN)
    plan.msr.apb_reset()
    plan.frame(expect="E")
    plan.frame(expect="E")

    # the next rst_n keeps the defaults
    plan.msr.pixel_reset()
    plan.frame(expect="P", width=64, height=32, blank=1500)
    plan.frames[-1][0].reset_offline = True
    plan.action(5, 0, ACTION_RSTN_POLL)
    plan.commit(config(64, 32, weight=(70, 90, 110), beta=72), frame=5, line=LINE_BLANK)
    for expect in "PPE":
        plan.frame(expect=expect)
    return plan


def plan_presetn_commit(sections):
    plan = Plan("presetn_commit", hblank=8, sections=sections)
    offsets = [-12, -3, -2, -1, 0, 2]
    sizes = [(64, 32), (64, 16)]
    plan.commit(config(*sizes[0]))
    for expect in "PPE":
        plan.frame(expect=expect)
    for trial, offset in enumerate(offsets):
        steady = len(plan.frames) - 1
        size = sizes[trial % 2]
        pending = config(*size, coef=(1000 + 300 * trial, 2000 - 100 * trial, 700 + 50 * trial),
                         weight=(60 + 10 * trial, 110 - 5 * trial, 40 + 7 * trial), beta=40 + 11 * trial,
                         span_min=1500 + 256 * trial)
        plan.commit(pending, frame=steady, line=4)
        plan.action(steady + 1, 0, ACTION_PRESETN_TUSER, value=offset & 0xFF)
        plan.trial_frame(pending)
        following = config(*sizes[(trial + 1) % 2])
        plan.action(steady + 1, 6, ACTION_BUSY_POLL, value=0)
        plan.commit(following, frame=steady + 1, line=6)
        for expect in "PPE":
            plan.frame(expect=expect)
    return plan


def plan_powerup(sections):
    plan = Plan("powerup", hblank=8, sections=sections)
    plan.msr.events = 0
    plan.frame(width=64, height=16, expect="P", blank=800)
    plan.frame(width=2688, height=2, expect="P", blank=800)
    plan.frame(width=2688, height=2, expect="P", blank=800)
    plan.frame(width=64, height=16, expect="P", blank=800)
    return plan


def plan_stream_errors(sections):
    plan = Plan("stream_errors", hblank=8, gap_rate=32, gap_seed=11, sections=sections)
    plan.commit(config(64, 32))
    for expect in "PPE":
        plan.frame(expect=expect)
    plan.frame(expect="E", odd_line=10, odd_length=40)
    for expect in "PPE":
        plan.frame(expect=expect)
    plan.frame(expect="E", odd_line=20, odd_length=72)
    for expect in "PPE":
        plan.frame(expect=expect)
    plan.frame(expect="E", extra_lines=1)
    for expect in "PPE":
        plan.frame(expect=expect)
    plan.frame(expect="P", tuser=False)
    for expect in "PPE":
        plan.frame(expect=expect)
    plan.frame(expect="E", height=16)
    for expect in "PPE":
        plan.frame(expect=expect)

    # one beat without tuser sampled offset clocks after the last beat, about where the engine
    # run after a 128 x 32 frame ends (118 clocks); no tvalid gaps, so that each beat keeps its offset
    plan.gaps = False
    plan.commit(config(128, 32), frame=len(plan.frames) - 1, line=LINE_BLANK)
    for expect in "PPE":
        plan.frame(expect=expect)
    for offset in range(112, 127):
        assert plan.frames[-1][1].events == 0
        plan.frames[-1][0].blank = offset - 1 - plan.hblank
        plan.frames[-1][1].status_check = False
        plan.msr.running = True
        plan.frame(expect="P", width=1, height=1, tuser=False)
        for expect in "PPE":
            plan.frame(expect=expect)
    return plan


def plan_overrun(sections):
    plan = Plan("overrun", hblank=8, sections=sections)
    plan.commit(config(64, 64))
    for expect in "PPE":
        plan.frame(expect=expect)
    plan.frame(expect="E", blank=40)
    for expect in "PPE":
        plan.frame(expect=expect)

    # the engine run after a 160 x 16 frame ends about 157 clocks after its last beat
    plan.commit(config(160, 16, weight=(255, 255, 255)), frame=len(plan.frames) - 1, line=LINE_BLANK)
    for expect in "PPE":
        plan.frame(expect=expect)
    for idle in range(148, 165):
        plan.window_trial(idle)
    return plan


def plan_short_frames(sections):
    plan = Plan("short_frames", hblank=8, sections=sections)
    plan.commit(config(64, 256))
    for index in range(6):
        plan.frame(width=64, height=32, expect="P", blank=600)
        if index == 2:
            plan.action(index, LINE_BLANK, ACTION_STATUS_KEEP, value=model.STATUS_SHORT_FRAME)
    return plan


PLANS = {
    "workload": plan_workload,
    "gaps": plan_gaps,
    "heights": plan_heights,
    "flat": plan_flat,
    "commits": plan_commits,
    "pixel_reset": plan_pixel_reset,
    "presetn": plan_presetn,
    "presetn_commit": plan_presetn_commit,
    "powerup": plan_powerup,
    "stream_errors": plan_stream_errors,
    "overrun": plan_overrun,
    "short_frames": plan_short_frames,
}


def plan_fullframe(sections):
    plan = Plan("fullframe", hblank=192, sections=sections)
    for expect in "PPE":
        plan.frame(expect=expect, blank=80 * 2880)
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "vectors"))
    parser.add_argument("--sections", type=int, default=2)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--fullframe", action="store_true")
    parser.add_argument("--identity", action="store_true",
                        help="expect every beat unchanged and read no status (checks the bench against a delay line)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    plans = {"fullframe": plan_fullframe} if args.fullframe else PLANS
    for name, build in plans.items():
        if args.only and name not in args.only:
            continue
        plan = build(args.sections)
        if args.identity:
            plan.make_identity()
        count = plan.write(os.path.join(args.out, name + ".hex"))
        states = "".join("I" if r.ignored else ("E" if r.enhanced else "P") for _, r, _ in plan.frames)
        print(f"{name}: {len(plan.frames)} frames {states}, {len(plan.actions)} actions, {count} words")


if __name__ == "__main__":
    main()
