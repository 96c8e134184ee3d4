#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from im2c_adapt import update  # noqa: E402

# FORMATS
TAPS = 12
WEIGHTS = 6
HALF_BAND = (-1, 0, 9, 16, 9, 0, -1)
BLOCK_PAIRS = 512
BLOCK_SAMPLES = 256
MIN_PERIOD = 4096
FRESH_PAIRS = 12

# REGISTER MAP
ID = 0x0000
CONTROL = 0x0001
DELAY = 0x0002
STEP_SIZE = 0x0003
FORGET = 0x0004
INIT_DIAG = 0x0005
CAPTURE_PERIOD = 0x0006
TAP0 = 0x0100
TAP1 = 0x0110
WEIGHT_I = 0x0120
WEIGHT_Q = 0x0128

TX0_ON = 1 << 0
TX1_ON = 1 << 1
CANCEL = 1 << 2
ADAPT = 1 << 3

RESET_TAPS = tuple((0x4000, 0) if k == 5 else (0, 0) for k in range(TAPS))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def split_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def join_sample(i, q):
    return (i & 0xFFFF) | (q & 0xFFFF) << 16


def split_pair(word):
    return split_sample(word & 0xFFFFFFFF), split_sample(word >> 32)


def join_pair(tx0, tx1):
    return join_sample(*tx0) | join_sample(*tx1) << 32


def tap_word(tap):
    return join_sample(*tap)


def snapshot_words(taps, weights):
    words = [tap_word(tap) for half in taps for tap in half]
    words += [w & 0xFFFFFFFF for w in weights[0] + weights[1]]
    return words


# DATAPATH STEPS
def filter_output(taps, history):
    acc_i = 0
    acc_q = 0
    for (h_i, h_q), (u_i, u_q) in zip(taps, history):
        acc_i += h_i * u_i - h_q * u_q
        acc_q += h_i * u_q + h_q * u_i
    return saturate(acc_i >> 15, 18), saturate(acc_q >> 15, 18)


def squared_magnitude(s_i, s_q):
    return (s_i * s_i + s_q * s_q) >> 20


def half_band(p_history):
    acc = sum(c * p for c, p in zip(HALF_BAND, p_history))
    return saturate(acc >> 5, 18)


def kernel_estimate(weights, r_history):
    acc = sum(w * r for w, r in zip(weights, r_history))
    return saturate(acc >> 16, 16)


def cancel(rx_word, estimate):
    rx_i, rx_q = split_sample(rx_word)
    return join_sample(saturate(rx_i - estimate[0], 16), saturate(rx_q - estimate[1], 16))


class Segment:
    def __init__(self):
        self.out = []          # RX out word per paired sample m
        self.estimates = []    # (eI, eQ) per m
        self.regressor = []    # r per m
        self.tags = []         # tap set tag of r[m]
        self.commits = []      # (pair index, 36 live words)
        self.captures = []     # (grid point, first pair)
        self.pairs = 0
        self.end_reason = "input"


class Im2c:
    def __init__(self, adapt_update=update):
        self.adapt_update = adapt_update
        self.registers = {
            CONTROL: 0,
            DELAY: 0,
            STEP_SIZE: 0x0100,
            FORGET: 0x3F5C3,
            INIT_DIAG: 0x00010000,
            CAPTURE_PERIOD: MIN_PERIOD,
        }
        self.live_taps = [list(RESET_TAPS), list(RESET_TAPS)]
        self.live_weights = ([0] * WEIGHTS, [0] * WEIGHTS)
        self.shadow_taps = [list(RESET_TAPS), list(RESET_TAPS)]
        self.shadow_weights = ([0] * WEIGHTS, [0] * WEIGHTS)
        self.p_state = None
        self.pending = None
        self.counters = dict.fromkeys(
            ("commit_index", "commit_count", "update_count", "rls_resets",
             "late_updates", "capture_count", "restarts", "filter_pairs"), 0)

    # REGISTERS
    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == CONTROL:
            self.registers[CONTROL] = value & 0xF
        elif address == DELAY:
            self.registers[DELAY] = value & 0x7F
        elif address == STEP_SIZE:
            self.registers[STEP_SIZE] = value & 0xFFFF
        elif address == FORGET:
            self.registers[FORGET] = value & 0x3FFFF
        elif address == INIT_DIAG:
            self.registers[INIT_DIAG] = value
        elif address == CAPTURE_PERIOD:
            self.registers[CAPTURE_PERIOD] = max(value & 0xFFFE, MIN_PERIOD)
        elif TAP0 <= address < TAP0 + TAPS:
            self.shadow_taps[0][address - TAP0] = split_sample(value)
        elif TAP1 <= address < TAP1 + TAPS:
            self.shadow_taps[1][address - TAP1] = split_sample(value)
        elif WEIGHT_I <= address < WEIGHT_I + WEIGHTS:
            self.shadow_weights[0][address - WEIGHT_I] = signed(value, 18)
        elif WEIGHT_Q <= address < WEIGHT_Q + WEIGHTS:
            self.shadow_weights[1][address - WEIGHT_Q] = signed(value, 18)
        else:
            raise ValueError(f"no writable register at 0x{address:04X}")

    def host_commit(self):
        self.live_taps = [list(half) for half in self.shadow_taps]
        self.live_weights = (list(self.shadow_weights[0]), list(self.shadow_weights[1]))

    def snapshot(self):
        return snapshot_words(self.live_taps, self.live_weights)

    # ADAPTATION
    def run_update(self, block):
        live_taps = [tap_word(tap) for half in self.live_taps for tap in half]
        live_weights = [w & 0x3FFFF for w in self.live_weights[0] + self.live_weights[1]]
        taps, weights, self.p_state, resets = self.adapt_update(
            block, live_taps, live_weights, self.p_state,
            self.registers[STEP_SIZE], self.registers[FORGET], self.registers[INIT_DIAG])
        self.counters["update_count"] += 1
        self.counters["rls_resets"] += resets
        self.shadow_taps = [[split_sample(taps[t * TAPS + k]) for k in range(TAPS)] for t in range(2)]
        self.shadow_weights = ([signed(w, 18) for w in weights[:WEIGHTS]],
                               [signed(w, 18) for w in weights[WEIGHTS:]])

    # STREAMING
    def run(self, tx, rx, events=None, commit_periods=1):
        """One pairing segment, from a start event to the next.

        tx holds the pair words in the order they leave the TX FIFO after the
        start event, and rx the RX words from m = 0 on. events maps a pair
        index j to a list of actions taken at that pair boundary, each
        ("control", value) or ("commit", None) for a host commit of the shadow
        sets. commit_periods is the number of grid periods from the start of a
        capture to its commit (1 when every update is done in time). A commit
        left pending by the last segment is applied at pair 0.
        """
        events = events or {}
        segment = Segment()
        self.counters["restarts"] += 1

        control = self.registers[CONTROL]
        delay = self.registers[DELAY]
        period = self.registers[CAPTURE_PERIOD]

        zero = (0, 0)
        history = [[zero] * TAPS, [zero] * TAPS]
        fresh = [FRESH_PAIRS, FRESH_PAIRS]
        p_history = [0] * len(HALF_BAND)
        r_history = [0] * WEIGHTS

        tag = 0
        weight_sets = {0: self.live_weights}

        capture = None
        commit_pair = 0 if self.pending is not None else None

        for j in range(len(tx)):
            # CONTROL CHANGES
            host_commit = False
            for action, value in events.get(j, ()):
                if action == "commit":
                    host_commit = True
                    continue
                new_control = value & 0xF
                if new_control & CANCEL and not control & CANCEL:
                    segment.end_reason = "cancel switched on"
                for t, bit in enumerate((TX0_ON, TX1_ON)):
                    if new_control & bit and not control & bit:
                        history[t] = [zero] * TAPS
                        fresh[t] = 0
                control = new_control
                self.registers[CONTROL] = control
            streaming = control & (TX0_ON | TX1_ON) and control & (CANCEL | ADAPT)
            if not streaming:
                segment.end_reason = "kernel stopped"
            if segment.end_reason != "input":
                break

            # COMMIT
            if host_commit:
                self.pending = ([list(half) for half in self.shadow_taps],
                                (list(self.shadow_weights[0]), list(self.shadow_weights[1])))
                commit_pair = j
            if commit_pair == j:
                self.live_taps, self.live_weights = self.pending
                tag += 1
                weight_sets[tag] = self.live_weights
                self.counters["commit_index"] = j
                self.counters["commit_count"] += 1
                segment.commits.append((j, self.snapshot()))
                commit_pair = None
                self.pending = None

            # CAPTURE START
            if control & ADAPT and j % period == 0 and capture is None:
                if commit_pair is None:
                    capture = {"grid": j // period, "first": j, "tx": [], "rx": [], "reg": []}
                    segment.captures.append((j // period, j))
                else:
                    self.counters["late_updates"] += 1

            # DELAY LINE
            source = j - delay
            word = tx[source] if source >= 0 else 0
            u = split_pair(word)

            # FILTER HALVES
            y = []
            for t, bit in enumerate((TX0_ON, TX1_ON)):
                if not control & bit:
                    y.append(zero)
                    continue
                history[t] = [u[t]] + history[t][:-1]
                fresh[t] = min(fresh[t] + 1, FRESH_PAIRS)
                out = filter_output(self.live_taps[t], history[t])
                y.append(out if fresh[t] >= FRESH_PAIRS else zero)
            self.counters["filter_pairs"] += 1

            # REGRESSOR
            s_i = y[0][0] + y[1][0]
            s_q = y[0][1] + y[1][1]
            p_history = [squared_magnitude(s_i, s_q)] + p_history[:-1]

            if capture is not None:
                if (j - capture["first"]) % 2 == 0:
                    capture["low"] = word
                else:
                    capture["tx"].append(capture.pop("low") | word << 64)

            if j % 2 == 1:
                m = j // 2
                r = half_band(p_history)
                r_history = [r] + r_history[:-1]

                # KERNEL AND CANCEL
                weights = weight_sets[tag]
                estimate = (kernel_estimate(weights[0], r_history),
                            kernel_estimate(weights[1], r_history))
                segment.regressor.append(r)
                segment.tags.append(tag)
                segment.estimates.append(estimate)
                if m < len(rx):
                    segment.out.append(cancel(rx[m], estimate) if control & CANCEL else rx[m])

                # CAPTURE RX AND REGRESSOR
                if capture is not None and len(capture["reg"]) < BLOCK_SAMPLES and m < len(rx):
                    capture["reg"].append(r & 0xFFFFFFFF)
                    capture["rx"].append(rx[m])

            # CAPTURE COMPLETE
            if capture is not None and len(capture["reg"]) == BLOCK_SAMPLES and len(capture["tx"]) == BLOCK_SAMPLES:
                self.counters["capture_count"] += 1
                self.run_update({key: capture[key] for key in ("tx", "rx", "reg")})
                self.pending = ([list(half) for half in self.shadow_taps],
                                (list(self.shadow_weights[0]), list(self.shadow_weights[1])))
                commit_pair = (capture["grid"] + commit_periods) * period
                capture = None

            segment.pairs = j + 1

        return segment


# HEX FILES
def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text.replace("_", ""), 16))
    return words


def hex_text(words, digits, comment):
    lines = [f"// {comment}"] + [f"{word:0{digits}X}" for word in words]
    return "\n".join(lines) + "\n"


def write_hex(path, words, digits, comment):
    Path(path).write_text(hex_text(words, digits, comment))


def main():
    parser = argparse.ArgumentParser(description="Run the im2c reference model on hex stimulus.")
    parser.add_argument("--tx", required=True, help="TX pair words from the start event on")
    parser.add_argument("--rx", required=True, help="RX words from m = 0 on")
    parser.add_argument("--control", type=lambda text: int(text, 0), default=0xF)
    parser.add_argument("--delay", type=int, default=0)
    parser.add_argument("--period", type=int, default=MIN_PERIOD)
    parser.add_argument("--commit-periods", type=int, default=1)
    parser.add_argument("--out", help="RX out words, one per m")
    parser.add_argument("--live", help="36 live words after each commit")
    args = parser.parse_args()

    model = Im2c()
    model.write(DELAY, args.delay)
    model.write(CAPTURE_PERIOD, args.period)
    model.write(CONTROL, args.control)
    segment = model.run(read_hex(args.tx), read_hex(args.rx), commit_periods=args.commit_periods)

    if args.out:
        write_hex(args.out, segment.out, 8, "RX out words from im2c_model.py")
    if args.live:
        write_hex(args.live, [word for _, words in segment.commits for word in words], 8,
                  "live words after each commit from im2c_model.py")
    print(f"pairs {segment.pairs}, paired RX samples {len(segment.out)}, end: {segment.end_reason}")
    for pair, _ in segment.commits:
        print(f"commit at pair {pair}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
