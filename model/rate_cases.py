#!/usr/bin/env python3
# ============================================================================
# rate_cases.py
# Cases of records with one content length each
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import alternate, start
from scenario import OP_MEASURE_END, OP_MEASURE_START, Scenario, Sender, random_pdu

STREAM_BYTES = 2400
LENGTHS = list(range(7, 41)) + [48, 64, 100, 300]


def name_for(length):
    return "rate_%d" % length


def rate(length):
    """Back-to-back 64-byte segments of two alternating connections, every
    record with exactly length bytes of content."""
    scenario = Scenario(name_for(length), 1000 + length)
    rng = scenario.rng
    start(scenario)
    senders = [Sender(30, rng), Sender(31, rng)]
    records = max(12, -(-STREAM_BYTES // (length + 22)))
    for sender in senders:
        while len(sender.content) < records * length:
            sender.add_pdu(random_pdu(rng, rng.choice((0, 4, 12)), header_digest=False))
        for _ in range(records):
            sender.add_record(length)
        scenario.setup(sender)
    scenario.op(OP_MEASURE_START, 2)
    alternate(scenario, senders)
    scenario.wait_sent()
    scenario.op(OP_MEASURE_END, 2, 0)
    scenario.drain()
    return scenario


def main():
    parser = argparse.ArgumentParser(description="Write one case per record content length.")
    parser.add_argument("--out", required=True)
    parser.add_argument("lengths", nargs="*", type=int, default=LENGTHS)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for length in arguments.lengths:
        if length < 7:
            parser.error("content length %d is below the 7 bytes of the fast path" % length)
        scenario = rate(length)
        counts = scenario.finish(arguments.out)
        print("%-13s %6d commands %6d beats %6d expected" % (name_for(length), counts["ops"],
                                                                counts["beats"], counts["expected"]))


if __name__ == "__main__":
    main()
