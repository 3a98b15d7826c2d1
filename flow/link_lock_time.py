#!/usr/bin/env python3
"""Time to lock of the model's link receiver when it starts hunting in mid-traffic."""

import argparse
import os
import random
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model.c2rx.link import LinkReceiver, LinkStream, Message  # noqa: E402
from model.c2rx.modes import CMD_CELL  # noqa: E402


def trial(link, gaps, rng):
    stream = LinkStream()
    sent = []
    for _ in range(40):
        message = Message(link, CMD_CELL, rng.getrandbits(32))
        sent.append(message)
        stream.message(message)
        stream.idle(rng.choice(gaps))
    bits = stream.bits()

    # the receiver starts at a random bit of the first three messages, with no history
    offset = rng.randrange(0, 3 * 42)
    receiver = LinkReceiver(link)
    for index, bit in enumerate(bits[offset:]):
        receiver.push(bit)
        if receiver.state == "SYNC":
            receiver.run(bits[offset + index + 1:])
            false = receiver.framing_errors > 0 or any(message not in sent for message in receiver.messages)
            return index + 1, false
    return None, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    failed = False
    for link in range(6):
        for gaps in ([0], [0, 1, 8]):
            results = [trial(link, gaps, rng) for _ in range(arguments.trials)]
            times = [time for time, _ in results if time is not None]
            false = sum(1 for _, wrong in results if wrong)
            missed = len(results) - len(times)
            mean = f"{statistics.mean(times):.0f}" if times else "-"
            longest = max(times, default=0)
            print(f"link {link}, extra idle bits {gaps}: {len(times)} locked, mean {mean} bits, "
                  f"longest {longest}, false locks {false}, never locked {missed}")
            failed |= false > 0 or missed > 0
    if failed:
        sys.exit("link_lock_time: a receiver locked falsely or never locked")


if __name__ == "__main__":
    main()
