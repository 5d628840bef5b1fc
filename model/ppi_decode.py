import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dalea_model as model

PPI_LANES = 4
BYTES_PER_CYCLE = 2 * PPI_LANES


def slot_position(slot):
    # byte 8c+k is lane k's low byte, byte 8c+4+k its high byte
    lane = slot % PPI_LANES
    high = slot // PPI_LANES
    return 16 * lane + 8 * high, 2 * lane + high


def encode(packet):
    cycles = []
    for base in range(0, len(packet), BYTES_PER_CYCLE):
        data = valid = 0
        for slot, byte in enumerate(packet[base:base + BYTES_PER_CYCLE]):
            shift, bit = slot_position(slot)
            data |= byte << shift
            valid |= 1 << bit
        cycles.append((data, valid))
    return cycles


def cycle_bytes(data, valid):
    present = [valid >> slot_position(slot)[1] & 1 for slot in range(BYTES_PER_CYCLE)]
    count = present.index(0) if 0 in present else BYTES_PER_CYCLE
    if any(present[count:]):
        raise ValueError(f"valid {valid:02x} leaves a gap in the byte order")
    return [data >> slot_position(slot)[0] & 0xFF for slot in range(count)]


def unflagged_bytes(data, valid):
    return [(byte, data >> 8 * byte & 0xFF) for byte in range(BYTES_PER_CYCLE)
            if not valid >> byte & 1 and data >> 8 * byte & 0xFF]


def decode(cycles, unflagged_zero=False):
    packets = []
    current = None
    partial = False
    for index, cycle in enumerate(cycles):
        data, valid = cycle[0], cycle[1]
        request = cycle[2] if len(cycle) > 2 else None
        stale = unflagged_bytes(data, valid) if unflagged_zero else []
        if stale:
            byte, value = stale[0]
            raise ValueError(f"cycle {index}: byte {byte} is {value:02x} without its ppi_valid bit")
        if valid == 0 or request == 0:
            if current:
                packets.append(bytes(current))
            current = None
            partial = False
            continue
        if partial:
            raise ValueError(f"cycle {index}: bytes follow a partly valid cycle within one packet")
        chunk = cycle_bytes(data, valid)
        partial = len(chunk) < BYTES_PER_CYCLE
        current = (current or []) + chunk
    if current:
        packets.append(bytes(current))
    return packets


def split_stream(entries):
    packets = []
    for entry in entries:
        if entry & 0x100:
            packets.append(bytearray())
        if not packets:
            raise ValueError("stream does not begin with a packet's first byte")
        packets[-1].append(entry & 0xFF)
    return [bytes(packet) for packet in packets]


def describe(packet):
    if len(packet) < 4:
        return f"runt of {len(packet)} bytes"
    data_id, count = packet[0], packet[1] | packet[2] << 8
    header_ok = model.ecc(data_id | count << 8) == packet[3]
    kind = data_id & 0x3F
    text = f"vc {data_id >> 6} dt {kind:02x} wc {count} ecc {'ok' if header_ok else 'BAD'}"
    if kind >= 0x10:
        payload = packet[4:-2]
        crc = packet[-2] | packet[-1] << 8 if len(packet) >= 6 else None
        length_ok = len(packet) == count + 6
        crc_ok = length_ok and model.crc16(payload) == crc
        text += f" length {'ok' if length_ok else 'BAD'} crc {'ok' if crc_ok else 'BAD'}"
    elif len(packet) != 4:
        text += f" length BAD ({len(packet)} bytes)"
    return text


def read_cycles(path):
    cycles = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("//")[0].split()
            if fields:
                cycles.append(tuple(int(field, 16) for field in fields))
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Rebuild CSI-2 packets from PPI cycles (ppi_data, ppi_valid and optionally ppi_request in hex, one cycle a line).")
    parser.add_argument("cycles", nargs="?", help="file of PPI cycles")
    parser.add_argument("--expected", help="expected.hex or candidates.hex to compare with")
    parser.add_argument("--encode", help="write the PPI words of this expected.hex instead, one idle cycle between packets")
    parser.add_argument("--unflagged-zero", action="store_true", help="require every byte without its ppi_valid bit to be 0 (release 1.2 on)")
    arguments = parser.parse_args()

    if arguments.encode:
        for packet in split_stream(model.read_hex(arguments.encode)):
            for data, valid in encode(packet):
                print(f"{data:016x} {valid:02x}")
            print(f"{0:016x} {0:02x}")
        return 0

    if not arguments.cycles:
        parser.error("a file of PPI cycles is needed")
    packets = decode(read_cycles(arguments.cycles), arguments.unflagged_zero)
    for index, packet in enumerate(packets):
        print(f"packet {index}: {len(packet)} bytes, {describe(packet)}")
    if not arguments.expected:
        return 0

    expected = split_stream(model.read_hex(arguments.expected))
    for index, (seen, wanted) in enumerate(zip(packets, expected)):
        if seen != wanted:
            byte = next((position for position, (a, b) in enumerate(zip(seen, wanted)) if a != b), min(len(seen), len(wanted)))
            print(f"packet {index} differs from byte {byte}")
            return 1
    if len(packets) != len(expected):
        print(f"{len(packets)} packets seen, {len(expected)} expected")
        return 1
    print(f"{len(packets)} packets match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
