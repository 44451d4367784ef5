#!/usr/bin/env python3
"""Petrolina-VBI reference model."""

import argparse
import os
import random
import sys

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

PREAMBLE = 0xAA
DELIMITER = 0xAB
SYNC_PATTERN = 0b1010_1010_1011
BLOCK_TYPE = 0xC3
RECORD_TYPE = 0x5A
MODULES = 32
FRAME_SETS = 8


# CRC-16/CCITT-FALSE over the bits of value, MSB first
def crc16(value, nbits):
    crc = 0xFFFF
    for i in range(nbits - 1, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((value >> i) & 1)
        crc = (crc << 1) & MASK16
        if feedback:
            crc ^= 0x1021
    return crc


# CRC-32/MPEG-2 over 32-bit words, MSB first
def crc32(words):
    crc = 0xFFFFFFFF
    for word in words:
        for i in range(31, -1, -1):
            feedback = ((crc >> 31) & 1) ^ ((word >> i) & 1)
            crc = (crc << 1) & MASK32
            if feedback:
                crc ^= 0x04C11DB7
    return crc


def crc32_bytes(data):
    crc = 0xFFFFFFFF
    for byte in data:
        for i in range(7, -1, -1):
            feedback = ((crc >> 31) & 1) ^ ((byte >> i) & 1)
            crc = (crc << 1) & MASK32
            if feedback:
                crc ^= 0x04C11DB7
    return crc


def crc16_bytes(data):
    value = int.from_bytes(data, "big")
    return crc16(value, 8 * len(data))


# Manchester line code, IEEE 802.3 convention: 0 -> (1, 0), 1 -> (0, 1)
def manchester_encode(value, nbits):
    chips = []
    for i in range(nbits - 1, -1, -1):
        bit = (value >> i) & 1
        chips += [1 - bit, bit]
    return chips


def manchester_decode(chips):
    value = 0
    code_errors = 0
    for k in range(0, len(chips) - 1, 2):
        first, second = chips[k], chips[k + 1]
        if first == second:
            code_errors += 1
        value = (value << 1) | second
    return value, code_errors


def find_sync(bits, nbits):
    """Index (bits counted from the MSB) of the bit that completes the sync pattern, or None."""
    window = 0
    for k in range(nbits):
        window = ((window << 1) | ((bits >> (nbits - 1 - k)) & 1)) & 0xFFF
        if k >= 11 and window == SYNC_PATTERN:
            return k
    return None


# Fiber frames
def command_payload(cycle, attempt, stale, link, data):
    return ((cycle & 0xFF) << 56) | ((attempt & 1) << 55) | ((stale & 1) << 54) \
        | ((link & 0x1F) << 48) | (data & ((1 << 48) - 1))


def command_frame(payload):
    return (PREAMBLE << 88) | (DELIMITER << 80) | (payload << 16) | crc16(payload, 64)


def status_payload(cycle, attempt, flags, v_raw, t_raw, other):
    return ((cycle & 0xFF) << 120) | ((attempt & 1) << 119) | ((flags & 0x7F) << 112) \
        | ((v_raw & MASK16) << 96) | ((t_raw & MASK16) << 80) | (other & ((1 << 80) - 1))


def status_frame(payload):
    return (PREAMBLE << 152) | (DELIMITER << 144) | (payload << 16) | crc16(payload, 128)


def status_fields(payload):
    return {
        "cycle": (payload >> 120) & 0xFF,
        "attempt": (payload >> 119) & 1,
        "flags": (payload >> 112) & 0x7F,
        "v_raw": (payload >> 96) & MASK16,
        "t_raw": (payload >> 80) & MASK16,
    }


# Calibration and processed words
def cal_words(gain, offset, v_max, v_min, t_max):
    word0 = ((gain & MASK16) << 48) | ((offset & MASK16) << 32) | ((v_max & MASK16) << 16) | (v_min & MASK16)
    word1 = (t_max & MASK16) << 48
    return word0, word1


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def calibrate(payload, cal0, cal1, cycle=0, retry=0):
    """Processed words 0 and 1, and the fault bit, of one gathered frame."""
    fields = status_fields(payload)
    gain = (cal0 >> 48) & MASK16
    offset = signed16(cal0 >> 32)
    v_max = (cal0 >> 16) & MASK16
    v_min = cal0 & MASK16
    t_max = (cal1 >> 48) & MASK16
    product = (fields["v_raw"] * gain) & MASK32
    v_cal = min(max((product >> 14) + offset, 0), MASK16)
    over = int(v_cal > v_max)
    under = int(v_cal < v_min)
    hot = int(fields["t_raw"] > t_max)
    smf = int(fields["flags"] != 0)
    word0 = (1 << 63) | ((retry & 1) << 62) | (over << 61) | (under << 60) | (hot << 59) | (smf << 58) \
        | ((cycle & 0xFF) << 48) | (v_cal << 32) | (fields["t_raw"] << 16) | fields["flags"]
    word1 = (fields["v_raw"] << 32) | product
    return word0, word1, over | under | hot | smf


def no_reply_word(cycle):
    return (cycle & 0xFF) << 48


def recorder_no_reply(cycle):
    return ((~cycle & 0xFF) << 56) | (1 << 55), 0


def recorder_address(cycle, module, word):
    return (cycle & 7), ((cycle >> 3) & 3) * 64 + 2 * module + word


# Arm sum and fault summary over the processed word 0 of each module (None for no reply)
def arm_summary(word0s):
    arm_sum = 0
    count = 0
    fault_mask = 0
    noreply_mask = 0
    for module, word0 in enumerate(word0s):
        if word0 is None:
            noreply_mask |= 1 << module
            continue
        if not (word0 >> 63) & 1:
            continue
        arm_sum += (word0 >> 32) & MASK16
        count += 1
        if (word0 >> 58) & 0xF:
            fault_mask |= 1 << module
    return arm_sum & 0xFFFFFF, count, fault_mask, noreply_mask


# Upstream frames
def command_block(seq, commands):
    words = [(BLOCK_TYPE << 24) | ((seq & 0xFF) << 16)]
    for command in commands:
        words += [(command >> 32) & MASK32, command & MASK32]
    words.append(crc32(words))
    return words


def status_record(cycle, seq, flags, count, arm_sum, fault_mask, word0s):
    words = [(RECORD_TYPE << 24) | ((cycle & 0xFF) << 16) | ((seq & 0xFF) << 8) | (flags & 0xFF),
             ((count & 0xFF) << 24) | (arm_sum & 0xFFFFFF),
             fault_mask & MASK32]
    for word0 in word0s:
        words += [(word0 >> 32) & MASK32, word0 & MASK32]
    words.append(crc32(words))
    return words


# Launch compensation, in core cycles
def launch_offset(rtt, turnaround, rx_fixed, arrive, rtt_valid=True):
    if not rtt_valid:
        return 0
    oneway = (rtt - turnaround - 96 - rx_fixed) // 2
    return max(0, arrive - oneway)


def self_test():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got:#x}, want {want:#x}")
        print(f"  {name:<34} {'ok' if got == want else 'FAIL'}")

    print("reference model self-test")

    # check values of both CRCs
    check("crc16 check value", crc16_bytes(b"123456789"), 0x29B1)
    check("crc32 check value", crc32_bytes(b"123456789"), 0x0376E6E7)
    words = [0x31323334, 0x35363738]
    check("crc32 words equal bytes", crc32(words), crc32_bytes(b"12345678"))

    # a frame with its CRC appended leaves a zero remainder
    payload = status_payload(0x12, 1, 0x05, 0xBEEF, 0x1234, 0xABCDEF0123456789ABCD)
    frame = status_frame(payload)
    check("crc16 residue", crc16(frame & ((1 << 144) - 1), 144), 0)
    block = command_block(0x44, [random.Random(1).getrandbits(64) for _ in range(MODULES)])
    check("crc32 residue", crc32(block), 0)
    check("block length", len(block), 66)

    # Manchester round trip, sync position and a code error
    chips = manchester_encode(frame, 160)
    value, errors = manchester_decode(chips)
    check("manchester round trip", value, frame)
    check("manchester clean", errors, 0)
    check("manchester first chips", chips[0] * 2 + chips[1], 0b01)
    check("sync at bit 15", find_sync(frame, 160), 15)
    chips[40] = chips[41]
    check("manchester code error", manchester_decode(chips)[1], 1)

    # calibration cases
    cal0, cal1 = cal_words(0x4000, 0, 0xFFFF, 0, 0xFFFF)
    word0, word1, fault = calibrate(status_payload(0, 0, 0, 1234, 50, 0), cal0, cal1)
    check("unity gain", (word0 >> 32) & MASK16, 1234)
    check("unity gain product", word1 & MASK32, 1234 * 0x4000)
    cal0, _ = cal_words(0xFFFF, 0, 0xFFFF, 0, 0xFFFF)
    check("saturate high", (calibrate(status_payload(0, 0, 0, 0xFFFF, 0, 0), cal0, cal1)[0] >> 32) & MASK16, 0xFFFF)
    cal0, _ = cal_words(0x4000, -100, 0xFFFF, 0, 0xFFFF)
    check("saturate low", (calibrate(status_payload(0, 0, 0, 50, 0, 0), cal0, cal1)[0] >> 32) & MASK16, 0)
    check("negative offset", (calibrate(status_payload(0, 0, 0, 500, 0, 0), cal0, cal1)[0] >> 32) & MASK16, 400)
    cal0, cal1 = cal_words(0x2000, 0x10, 1000, 900, 300)
    check("half gain", (calibrate(status_payload(0, 0, 0, 2000, 0, 0), cal0, cal1)[0] >> 32) & MASK16, 1016)
    check("at v_max no fault", calibrate(status_payload(0, 0, 0, 1968, 300, 0), cal0, cal1)[2], 0)
    check("over v_max", (calibrate(status_payload(0, 0, 0, 1970, 0, 0), cal0, cal1)[0] >> 61) & 1, 1)
    check("under v_min", (calibrate(status_payload(0, 0, 0, 1766, 0, 0), cal0, cal1)[0] >> 60) & 1, 1)
    check("hot", (calibrate(status_payload(0, 0, 0, 1900, 301, 0), cal0, cal1)[0] >> 59) & 1, 1)
    check("submodule flag", (calibrate(status_payload(0, 0, 0x40, 1900, 0, 0), cal0, cal1)[0] >> 58) & 1, 1)
    word0 = calibrate(status_payload(0x21, 1, 0, 1900, 0, 0), cal0, cal1, cycle=0x21, retry=1)[0]
    check("valid, retry, cycle", word0 >> 48, 0xC021)

    # arm sum counts each gathered module once
    arm_sum, count, fault_mask, noreply_mask = arm_summary(
        [(1 << 63) | (100 << 32), None, (1 << 63) | (1 << 59) | (7 << 32)])
    check("arm sum", arm_sum, 107)
    check("arm count", count, 2)
    check("fault mask", fault_mask, 0b100)
    check("noreply mask", noreply_mask, 0b010)

    # status record framing
    record = status_record(0x21, 0x44, 0b011, 2, 107, 0b100,
                           [(1 << 63) | (100 << 32), no_reply_word(0x21)] + [0] * (MODULES - 2))
    check("record length", len(record), 68)
    check("record crc32 residue", crc32(record), 0)
    check("record header", record[0], 0x5A214403)
    check("no-reply word", record[5], 0x00210000)

    # recorder placement and no-reply pattern
    check("recorder macro", recorder_address(0x1D, 5, 1)[0], 5)
    check("recorder address", recorder_address(0x1D, 5, 1)[1], 3 * 64 + 11)
    check("recorder no-reply", recorder_no_reply(0x1D)[0], 0xE280000000000000)

    # launch compensation
    check("offset of the longest fiber", launch_offset(150 + 150 + 96 + 150 + 4, 150, 4, 150), 0)
    check("offset of a short fiber", launch_offset(0 + 150 + 96 + 0 + 4, 150, 4, 150), 150)
    check("offset without rtt", launch_offset(0, 150, 4, 150, rtt_valid=False), 0)

    if failures:
        print("\n".join(failures))
        print("SELF-TEST FAIL")
        return 1
    print("SELF-TEST PASS")
    return 0


# Vector files
def calibration_table(rng):
    table = [
        (0x4000, 0, 0xFFFF, 0, 0xFFFF),
        (0x0000, 0x1234, 0x2000, 0x1000, 0x8000),
        (0xFFFF, 0, 0xFFFF, 0, 0xFFFF),
        (0x4000, -0x8000, 0xFFFF, 0x0001, 0xFFFF),
        (0x4000, 0x7FFF, 0xFFFE, 0, 0xFFFF),
        (0x4000, 0, 3000, 3000, 0x1000),
        (0x2000, 0x10, 1000, 900, 300),
        (0x8000, -0x20, 0xF000, 0x0100, 0x0800),
    ]
    while len(table) < MODULES:
        gain = rng.randint(0x3000, 0x5000)
        offset = rng.randint(-0x400, 0x400)
        v_min = rng.randint(0x1000, 0x3000)
        v_max = v_min + rng.randint(0x1000, 0x8000)
        t_max = rng.randint(0x2000, 0xE000)
        table.append((gain, offset, v_max, v_min, t_max))
    return [cal_words(*entry) for entry in table]


def frame_inputs(rng, module, frame_set, cal0):
    v_max = (cal0 >> 16) & MASK16
    v_min = cal0 & MASK16
    edges = [0, 0xFFFF, 1, 0x8000, 3000, 2999, 3001, 1968]
    if module < 8 and frame_set < len(edges):
        v_raw = edges[(frame_set + module) % len(edges)]
    else:
        v_raw = rng.randint(v_min, v_max) if rng.random() < 0.7 else rng.getrandbits(16)
    t_raw = rng.getrandbits(16) if rng.random() < 0.3 else rng.randint(0, 0x2000)
    flags = 1 << rng.randint(0, 6) if rng.random() < 0.1 else 0
    other = rng.getrandbits(80)

    # keep module 9 inside its limits until the last set, where a submodule flag trips it
    if module == 9:
        gain = (cal0 >> 48) & MASK16
        offset = signed16(cal0 >> 32)
        v_raw = (((v_max + v_min) // 2 - offset) << 14) // gain
        t_raw = 0x100
        flags = 0x04 if frame_set == FRAME_SETS - 1 else 0
    return flags, v_raw, t_raw, other


def write_vectors(directory, command):
    rng = random.Random(20261225)
    header = f"// Generated by ref/vbi_ref.py ({command}); do not edit."
    os.makedirs(directory, exist_ok=True)

    # calibration words of every module
    calibration = calibration_table(rng)
    with open(os.path.join(directory, "cal_cases.hex"), "w") as out:
        print(header, file=out)
        print("// {cal word 2m, cal word 2m+1}, one line per module", file=out)
        for cal0, cal1 in calibration:
            print(f"{cal0:016x}{cal1:016x}", file=out)

    # frames and their processed words, cycle and retry fields zero
    with open(os.path.join(directory, "frame_cases.hex"), "w") as out:
        print(header, file=out)
        print("// {status payload, processed word 0, processed word 1}, line 32 * set + module", file=out)
        for frame_set in range(FRAME_SETS):
            for module in range(MODULES):
                cal0, cal1 = calibration[module]
                payload = status_payload(0, 0, *frame_inputs(rng, module, frame_set, cal0))
                word0, word1, fault = calibrate(payload, cal0, cal1)
                if module == 9 and fault != (frame_set == FRAME_SETS - 1):
                    raise SystemExit("module 9 must fault in the last frame set only")
                print(f"{payload:032x}{word0:016x}{word1:016x}", file=out)

    # CRC-16 over command and status payloads
    with open(os.path.join(directory, "crc16_cases.hex"), "w") as out:
        print(header, file=out)
        print("// {payload bits (0x40 or 0x80), payload, CRC-16}", file=out)
        cases = [(64, 0), (64, MASK64), (128, 0), (128, (1 << 128) - 1)]
        cases += [(64, rng.getrandbits(64)) for _ in range(6)]
        cases += [(128, rng.getrandbits(128)) for _ in range(6)]
        for nbits, payload in cases:
            print(f"{nbits:02x}{payload:032x}{crc16(payload, nbits):04x}", file=out)

    # CRC-32 over word runs of up to 67 words
    with open(os.path.join(directory, "crc32_cases.hex"), "w") as out:
        print(header, file=out)
        print("// {word count, 67 words left aligned, CRC-32}", file=out)
        runs = [[0], [MASK32], [0x31323334, 0x35363738]]
        runs.append(command_block(0x01, [rng.getrandbits(64) for _ in range(MODULES)])[:65])
        runs.append([rng.getrandbits(32) for _ in range(67)])
        for words in runs:
            padded = words + [0] * (67 - len(words))
            body = "".join(f"{word:08x}" for word in padded)
            print(f"{len(words):02x}{body}{crc32(words):08x}", file=out)


def main():
    parser = argparse.ArgumentParser(description="Petrolina-VBI reference model")
    parser.add_argument("--vectors", metavar="DIR", help="write the vector files into DIR")
    args = parser.parse_args()
    status = self_test()
    if status == 0 and args.vectors:
        write_vectors(args.vectors, f"python3 ref/vbi_ref.py --vectors {args.vectors}")
        print(f"vectors written to {args.vectors}")
    return status


if __name__ == "__main__":
    sys.exit(main())
