import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dalea_model as model
import gen_cases
import ppi_decode

# MIPI Alliance Specification for Camera Serial Interface 2 (CSI-2), section 9.6, checksum examples
CRC_EXAMPLES = (
    ("FF 00 00 02 B9 DC F3 72 BB D4 B8 5A C8 75 C2 7C 81 F8 05 DF FF 00 00 01", 0x00F0),
    ("FF 00 00 00 1E F0 1E C7 4F 82 78 C5 82 E0 8C 70 D2 3C 78 E9 FF 00 00 01", 0xE569),
)

# DCS short writes as sent to MIPI DSI panels, whose packet header carries the same ECC
ECC_EXAMPLES = (
    ((0x05, 0x11, 0x00), 0x36),
    ((0x05, 0x29, 0x00), 0x1C),
    ((0x05, 0x10, 0x00), 0x2C),
    ((0x05, 0x28, 0x00), 0x06),
)

# parity bits touched by data bits D0..D23, as the columns of the ECC table
ECC_COLUMNS = (
    0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19, 0x1A, 0x1C, 0x23, 0x25,
    0x26, 0x29, 0x2A, 0x2C, 0x31, 0x32, 0x34, 0x38, 0x1F, 0x2F, 0x37, 0x3B,
)


def crc_bit_serial(data):
    register = 0xFFFF
    for byte in data:
        for bit in range(8):
            feedback = (register >> 15 & 1) ^ (byte >> bit & 1)
            register = register << 1 & 0xFFFF
            if feedback:
                register ^= 0x1021
    return int(format(register, "016b")[::-1], 2)


def ecc_by_columns(value):
    code = 0
    for bit, column in enumerate(ECC_COLUMNS):
        if value >> bit & 1:
            code ^= column
    return code


def lane_stream(words, offset):
    padded = words + [0, 0]
    return [(padded[n] << offset | padded[n + 1] >> (12 - offset)) & 0xFFF for n in range(len(words))]


def active_line(pixels, end=(0xFFF, 0x000, 0x000, model.EAV_ACTIVE)):
    return [0xFFF, 0x000, 0x000, model.SAV_ACTIVE] + pixels + list(end)


SAV = (0xFFF, 0x000, 0x000, model.SAV_ACTIVE)
EAV = (0xFFF, 0x000, 0x000, model.EAV_ACTIVE)
BAD_SAV = (0x7FF, 0x000, 0x000, model.SAV_ACTIVE)
INVALID_SYNC = (0xFFF, 0x000, 0x000, 0x5A5)
BLANK_LINE = [0xFFF, 0x000, 0x000, model.SAV_BLANK] + [0x040] * 32 + [0xFFF, 0x000, 0x000, model.EAV_BLANK]


class Checksums(unittest.TestCase):

    def test_crc_examples(self):
        for text, crc in CRC_EXAMPLES:
            data = bytes.fromhex(text)
            self.assertEqual(model.crc16(data), crc)
            self.assertEqual(crc_bit_serial(data), crc)

    def test_crc_against_bit_serial(self):
        rng = random.Random(11)
        for length in list(range(0, 40)) + [384, 6144]:
            data = bytes(rng.getrandbits(8) for _ in range(length))
            self.assertEqual(model.crc16(data), crc_bit_serial(data))

    def test_ecc_examples(self):
        for (data_id, low, high), code in ECC_EXAMPLES:
            self.assertEqual(model.ecc(data_id | low << 8 | high << 16), code)

    def test_ecc_against_columns(self):
        rng = random.Random(12)
        values = [1 << bit for bit in range(24)] + [rng.getrandbits(24) for _ in range(5000)]
        for value in values:
            self.assertEqual(model.ecc(value), ecc_by_columns(value))

    def test_ecc_corrects_one_and_detects_two(self):
        # odd-weight distinct columns make a single-error-correcting, double-error-detecting code
        self.assertEqual(len(set(ECC_COLUMNS)), 24)
        for column in ECC_COLUMNS:
            self.assertEqual(bin(column).count("1") % 2, 1)
            self.assertGreater(bin(column).count("1"), 1)

    def test_short_packet(self):
        self.assertEqual(model.short_packet(0x00, 1), bytes((0x00, 0x01, 0x00, 0x1A)))


class Packing(unittest.TestCase):

    def test_raw12(self):
        self.assertEqual(model.pack_raw12([0xABC, 0x123]), bytes((0xAB, 0x12, 0x3C)))

    def test_long_packet_length(self):
        packet = model.long_packet(0x2C, model.pack_raw12([0] * 4096))
        self.assertEqual(len(packet), 6150)
        self.assertEqual(packet[1:3], bytes((0x00, 0x18)))

    def test_placement(self):
        lines = {lane: model.LaneLine(lane, 0, 32, [lane << 8 | index for index in range(4)], "complete", 0, 0) for lane in range(8)}
        interleaved = model.place(lines, model.Settings(32, 0))
        self.assertEqual(interleaved[:4], [0x000, 0x001, 0x100, 0x101])
        self.assertEqual(interleaved[16:18], [0x002, 0x003])
        block = model.place(lines, model.Settings(32, 1))
        self.assertEqual(block[:8], [0x000, 0x001, 0x002, 0x003, 0x100, 0x101, 0x102, 0x103])

    def test_padding(self):
        lines = {lane: model.LaneLine(lane, 0, 32, [0xFFF] * 4, "complete", 0, 0) for lane in range(8)}
        lines[3].pixels = [0xFFF] * 3
        columns = model.place(lines, model.Settings(32, 1))
        self.assertEqual(columns[12:16], [0xFFF, 0xFFF, 0xFFF, 0])


class Ppi(unittest.TestCase):

    def test_wide_packet_cycles(self):
        packet = bytes(random.Random(13).getrandbits(8) for _ in range(6150))
        cycles = ppi_decode.encode(packet)
        self.assertEqual(len(cycles), 769)
        self.assertEqual(cycles[-1][1], 0x5F)
        self.assertEqual(ppi_decode.decode(cycles + [(0, 0)]), [packet])

    def test_byte_order(self):
        cycles = ppi_decode.encode(bytes(range(8)))
        self.assertEqual(cycles, [(0x0703_0602_0501_0400, 0xFF)])

    def test_short_packet_cycle(self):
        self.assertEqual(ppi_decode.encode(bytes((1, 2, 3, 4)))[0][1], 0x55)

    def test_split_by_idle_cycles(self):
        first, second = bytes(range(4)), bytes(range(20))
        cycles = ppi_decode.encode(first) + [(0, 0)] * 3 + ppi_decode.encode(second)
        self.assertEqual(ppi_decode.decode(cycles), [first, second])

    def test_gap_is_rejected(self):
        with self.assertRaises(ValueError):
            ppi_decode.decode([(0, 0x03)])

    def test_unflagged_bytes_encode_as_zero(self):
        for length in (4, 14, 6150):
            for data, valid in ppi_decode.encode(bytes([0xFF]) * length):
                self.assertEqual(ppi_decode.unflagged_bytes(data, valid), [])

    def test_unflagged_zero_option(self):
        packet = bytes((0x00, 0x01, 0x00, 0x1A))
        data, valid = ppi_decode.encode(packet)[0]
        self.assertEqual(ppi_decode.decode([(data, valid), (0, 0)], unflagged_zero=True), [packet])

        # byte 1 is the high byte of lane 0, unflagged in a short packet
        stale = [(data | 0x5A << 8, valid), (0, 0)]
        self.assertEqual(ppi_decode.decode(stale), [packet])
        with self.assertRaisesRegex(ValueError, "cycle 0: byte 1 is 5a"):
            ppi_decode.decode(stale, unflagged_zero=True)

        # the short packet's word held on an idle cycle
        held = [(data, valid), (data, 0)]
        self.assertEqual(ppi_decode.decode(held), [packet])
        with self.assertRaisesRegex(ValueError, "cycle 1: byte 2 is 01"):
            ppi_decode.decode(held, unflagged_zero=True)


class FrontEnd(unittest.TestCase):

    def parse(self, words, offset=0, width=256):
        raw = lane_stream([0] * 8 + words + [0x200] * 8, offset)
        return model.parse_lane(0, raw, model.Program(model.Settings(width)))

    def test_every_offset(self):
        pixels = [0x123 + index for index in range(32)]
        for offset in range(12):
            result = self.parse(BLANK_LINE + active_line(pixels), offset)
            self.assertEqual(len(result.lines), 1, offset)
            self.assertEqual(result.lines[0].pixels, pixels)
            self.assertEqual(result.lines[0].status, "complete")
            self.assertEqual(result.losses, [])

    def test_sync_like_pixels(self):
        pixels = [0x000] + [0x5A5] * 29 + [0xFFF, 0x000]
        result = self.parse(BLANK_LINE + active_line(pixels), 5)
        self.assertEqual(result.lines[0].pixels, pixels)
        self.assertEqual(result.lines[0].status, "complete")

    def test_early_eav(self):
        result = self.parse(BLANK_LINE + active_line([0x321] * 28))
        self.assertEqual(result.lines[0].status, "short")
        self.assertEqual(len(result.lines[0].pixels), 28)

    def test_early_sync_with_wrong_code(self):
        result = self.parse(BLANK_LINE + active_line([0x321] * 28, (0xFFF, 0x000, 0x000, model.EAV_BLANK)) + [0x200] * 4)
        self.assertEqual(result.lines[0].status, "abort")
        self.assertEqual(len(result.losses), 1)

    def test_missing_eav(self):
        result = self.parse(BLANK_LINE + active_line([0x321] * 32, (0x200,) * 4) + active_line([0x321] * 32), 7)
        self.assertEqual([line.status for line in result.lines], ["abort", "complete"])
        self.assertEqual(len(result.losses), 1)

    def test_invalid_code_word(self):
        result = self.parse(BLANK_LINE + [0xFFF, 0x000, 0x000, 0x123] + active_line([0x321] * 32))
        self.assertEqual(len(result.losses), 1)
        self.assertEqual([line.status for line in result.lines], ["complete"])

    def test_lane_with_no_pixel(self):
        result = self.parse(BLANK_LINE + active_line([]) + [0x200] * 32)
        self.assertEqual([(line.status, line.pixels) for line in result.lines], [("short", [])])
        self.assertEqual(result.losses, [])

    def test_invalid_sync_at_first_pixel(self):
        for count in (0, 1):
            pixels = [0x321 + index for index in range(32)]
            pixels[count:count + 4] = [0xFFF, 0x000, 0x000, 0x5A5]
            result = self.parse(BLANK_LINE + active_line(pixels) + [0x200] * 8 + active_line([0x456] * 32), 3)
            self.assertEqual([line.status for line in result.lines], ["abort", "complete"])
            self.assertEqual(result.lines[0].pixels, [0x321] * count)
            self.assertEqual(len(result.losses), 1)

    def test_sync_at_other_offset(self):
        # a locked lane keeps its offset on sync sequences in pixels and in horizontal blanking
        for shift in range(1, 12):
            for code in model.CODE_WORDS:
                pattern = gen_cases.sync_pattern(shift, code)
                pixels = [0x321] * 10 + pattern + [0x321] * 17
                blanking = [0x200] * 4 + pattern + [0x200] * 4
                result = self.parse(BLANK_LINE + active_line(pixels) + blanking + active_line([0x456] * 32), 5)
                self.assertEqual([line.status for line in result.lines], ["complete", "complete"], (shift, code))
                self.assertEqual(result.lines[0].pixels, pixels)
                self.assertEqual(result.losses, [])

    def test_blanking_code_at_eav(self):
        for code in (model.EAV_BLANK, model.SAV_BLANK):
            end = (0xFFF, 0x000, 0x000, code, 0xFFF, 0x000, 0x000, model.EAV_ACTIVE)
            result = self.parse(BLANK_LINE + active_line([0x321] * 32, end) + [0x200] * 8 + active_line([0x456] * 32))
            self.assertEqual([line.status for line in result.lines], ["abort", "complete"])
            self.assertEqual([line.frame_start for line in result.lines], [True, False])
            self.assertEqual((len(result.losses), result.frame_ends), (1, []))

    def test_lock_code_in_unknown_frame(self):
        # after reset a lane that locks on a blanking code waits for the next one
        lead = [0xFFF, 0x000, 0x000, model.EAV_BLANK] + [0x200] * 8
        result = self.parse(lead + active_line([0x321] * 32) + [0x200] * 8 + BLANK_LINE + active_line([0x456] * 32))
        self.assertEqual([line.pixels[0] for line in result.lines], [0x456])
        result = self.parse(active_line([0x321] * 32) + [0x200] * 8 + active_line([0x456] * 32))
        self.assertEqual(result.lines, [])

    def test_frame_end_after_lock_loss(self):
        result = self.parse(BLANK_LINE + active_line([0x321] * 32, (0x200,) * 4) + [0x200] * 8 + BLANK_LINE)
        self.assertEqual([line.status for line in result.lines], ["abort"])
        self.assertEqual(len(result.frame_ends), 1)


class FrameStart(unittest.TestCase):

    def segment(self, number, lane, width, lead=0, start=SAV, count=None, end=EAV):
        pixels = [number << 8 | lane << 4 | index & 0xF for index in range(width // 8)]
        return [0x200] * lead + list(start) + pixels[:count] + list(end)

    def run_lanes(self, lines, delays=(0,) * 8, width=64):
        # lines: per line, a dict of lane to the words that replace the lane's clean line
        period = width // 8 + 48
        lanes = []
        for lane in range(8):
            words = [0] * (8 + delays[lane]) + BLANK_LINE + [0x200] * 4
            for number, faults in enumerate(lines):
                line = faults.get(lane, self.segment(number, lane, width))
                words += line + [0x200] * (period - len(line))
            words += BLANK_LINE + [0x200] * 8
            lanes.append(words)
        length = max(len(words) for words in lanes) + 8
        lanes = [words + [0x200] * (length - len(words)) for words in lanes]
        rx_words = [sum(lanes[lane][cycle] << 12 * lane for lane in range(8)) for cycle in range(length)]
        return model.run(rx_words, model.Program(model.Settings(width)))

    def kinds(self, result):
        return [packet.kind for packet in result.packets]

    def test_first_line_dropped_at_its_end(self):
        result = self.run_lanes([{3: self.segment(0, 3, 64, end=(0x200,) * 4)}])
        self.assertEqual(self.kinds(result), ["start", "end"])
        self.assertEqual((result.aborted_lines, result.lock_losses), (1, 1))

    def test_line_never_started(self):
        result = self.run_lanes([{3: self.segment(0, 3, 64, start=BAD_SAV)}])
        self.assertEqual(self.kinds(result), [])
        self.assertEqual(result.aborted_lines, 1)

    def test_frame_start_carried_to_next_started_line(self):
        result = self.run_lanes([{3: self.segment(0, 3, 64, start=BAD_SAV)}, {}])
        self.assertEqual(self.kinds(result), ["start", "line", "end"])
        self.assertEqual(result.packets[0].data, model.short_packet(0x00, 1))
        self.assertGreater(result.packets[0].start, result.slots[0].start)

    def test_skew_of_eleven(self):
        result = self.run_lanes([{}], (0, 11, 0, 0, 0, 0, 0, 0))
        self.assertEqual(self.kinds(result), [])
        result = self.run_lanes([{}], (0, 10, 0, 0, 0, 0, 0, 0))
        self.assertEqual(self.kinds(result), ["start", "line", "end"])

    def test_skew_of_eleven_on_one_narrow_line(self):
        for width in (16, 32, 64):
            result = self.run_lanes([{}, {6: self.segment(1, 6, width, lead=11)}, {}], width=width)
            self.assertEqual(self.kinds(result), ["start", "line", "line", "end"], width)
            self.assertEqual(result.aborted_lines, 1)

    def test_abort_before_last_first_pixel(self):
        # lane 0 misses its EAV, which at W = 16 is found before a late lane's first pixel
        missing_eav = {0: self.segment(0, 0, 16, end=(0x200,) * 4)}
        result = self.run_lanes([missing_eav], (0, 6, 0, 0, 0, 0, 0, 0), width=16)
        self.assertEqual(self.kinds(result), [])
        result = self.run_lanes([missing_eav], (0, 4, 0, 0, 0, 0, 0, 0), width=16)
        self.assertEqual(self.kinds(result), ["start", "end"])

    def test_lane_missing_a_narrow_line(self):
        # lane 3's count stays one short, so its line 2 joins the others' line 1, 52 words late
        result = self.run_lanes([{}, {3: []}, {}], width=32)
        self.assertEqual(self.kinds(result), ["start", "line", "end"])
        self.assertEqual(result.aborted_lines, 2)
        self.assertEqual(result.packets[1].columns[6] >> 8, 0)

    def test_lane_with_no_pixel(self):
        result = self.run_lanes([{}, {3: self.segment(1, 3, 32, count=0)}, {}], width=32)
        self.assertEqual(self.kinds(result), ["start", "line", "line", "line", "end"])
        self.assertEqual((result.aborted_lines, result.short_lines), (0, 1))
        self.assertEqual(result.packets[2].columns[6:8], [0, 0])

    def test_late_short_lane(self):
        # the late lane's own first word of the dropped line does not begin the next one
        result = self.run_lanes([{}, {7: self.segment(1, 7, 256, lead=13, count=6)}, {}], width=256)
        self.assertEqual(self.kinds(result), ["start", "line", "line", "end"])
        self.assertEqual((result.aborted_lines, result.short_lines), (1, 0))
        self.assertEqual(result.packets[2].columns[14] >> 8, 2)

    def test_lane_absent_for_ten_short_lines(self):
        # the returning lane's count is ten lines behind, so it loses the rest of the frame
        result = self.run_lanes([{3: []}] * 10 + [{}] * 4, width=16)
        self.assertEqual(self.kinds(result), [])
        self.assertEqual(result.aborted_lines, 14)


class LineMatching(unittest.TestCase):

    def run_frames(self, width, hblank, frames, delay=lambda frame, number, lane: 0, faults=None, slips=(),
                   late_lock=(), resets=(), lead=()):
        # frames: lines per frame, faults: (frame, line, lane) to the words in place of that lane line,
        # slips: (frame, line, lane) whose receiver moves one bit two words before that line,
        # late_lock: lanes that miss the first sync sequence after rx_rst_n,
        # resets: (frame, line) with core_rst_n 20 words before the line's place,
        # lead: (lane, words) whose whole stream comes that many words later
        faults = faults or {}
        period = width // 8 + 8 + hblank
        lanes = []
        for lane in range(8):
            starts = []
            words = [0] * 8 + BLANK_LINE + [0x200] * 40
            if lane in late_lock:
                words[8:12] = [0] * 4
            slip = None
            for frame, count in enumerate(frames):
                start = len(words)
                starts.append(start)
                words += [0x200] * (count * period + 40)
                for number in range(count):
                    line = faults.get((frame, number, lane), self.line(number, lane, width))
                    position = start + number * period + delay(frame, number, lane)
                    words[position:position + len(line)] = line
                    if (frame, number, lane) in slips:
                        slip = position - 2
                words += BLANK_LINE + [0x200] * 40
            if slip is not None:
                words = words[:slip] + lane_stream(words[slip:], 1)
            words = [0] * dict(lead).get(lane, 0) + words
            lanes.append(words)
        length = max(len(words) for words in lanes) + 8
        lanes = [words + [0x200] * (length - len(words)) for words in lanes]
        rx_words = [sum(lanes[lane][cycle] << 12 * lane for lane in range(8)) for cycle in range(length)]
        core_resets = [starts[frame] + number * period - 20 for frame, number in resets]
        return model.run(rx_words, model.Program(model.Settings(width)), core_resets)

    def line(self, number, lane, width, count=None, start=SAV, end=EAV):
        pixels = [0x800 | number << 4 | lane for _ in range(width // 8)]
        return list(start) + pixels[:count] + list(end)

    def sent(self, result):
        # sensor line numbers in each packet without its padding, None for frame start and end
        numbers = []
        for packet in result.packets:
            if packet.kind == "line":
                numbers.append(sorted({column >> 4 & 0x7F for column in packet.columns if column}))
            else:
                numbers.append(None)
        return numbers

    def frame(self, *numbers):
        return [None] + [[number] for number in numbers] + [None]

    def test_ten_late_at_line_period_ten(self):
        # lane 7's first pixel comes in the word in which the others open their next line
        result = self.run_frames(16, 0, [6], lambda frame, number, lane: 10 if lane == 7 else 0)
        self.assertEqual(self.sent(result), self.frame(0, 1, 2, 3, 4, 5))
        self.assertEqual(result.aborted_lines, 0)

    def test_eleven_late_at_line_period_eighteen(self):
        # every line of the first frame is dropped once, with lane 3's line under the others' tag
        late = lambda frame, number, lane: 11 if frame == 0 and lane == 3 else 0
        result = self.run_frames(16, 8, [20, 3], late)
        self.assertEqual(self.sent(result), self.frame(0, 1, 2))
        self.assertEqual(result.aborted_lines, 20)
        for slot in result.slots[:20]:
            self.assertEqual(len(slot.lines), 8)
            self.assertEqual([lane for lane, line in slot.lines.items() if line.late], [3])
        self.assertEqual([slot.lines[3].tag for slot in result.slots[14:18]], [14, 15, 0, 1])

    def test_early_eav_then_sav_leading_by_74(self):
        # lane 5 ends line 2 after 16 pixels and starts line 3 74 words before the others
        short = self.line(2, 5, 256, count=16)
        leading = lambda frame, number, lane: -74 if (number, lane) == (3, 5) else 0
        result = self.run_frames(256, 60, [6], leading, {(0, 2, 5): short})
        self.assertEqual(self.sent(result), self.frame(0, 1, 2, 4, 5))
        self.assertEqual((result.aborted_lines, result.short_lines), (1, 1))
        self.assertEqual(result.packets[3].columns.count(0), 16)

    def test_missed_sav(self):
        # lane 0 keeps its EAV, which counts the line it missed
        faults = {(0, 2, 0): self.line(2, 0, 16, start=BAD_SAV)}
        result = self.run_frames(16, 0, [6], faults=faults)
        self.assertEqual(self.sent(result), self.frame(0, 1, 3, 4, 5))
        self.assertEqual((result.aborted_lines, result.lock_losses), (1, 0))

        # in vertical blanking the EAV counts line 0, so the frame start line is line 1
        faults = {(1, 0, 0): self.line(0, 0, 16, start=BAD_SAV)}
        result = self.run_frames(16, 0, [2, 3], faults=faults)
        self.assertEqual(self.sent(result), self.frame(0, 1) + self.frame(1, 2))
        self.assertEqual(result.aborted_lines, 1)

    def test_missed_whole_line(self):
        # the lane's count stays one short to the frame end, its lines 100 words late are dropped
        faults = {(0, 2, 4): []}
        result = self.run_frames(256, 60, [6, 6], faults=faults)
        self.assertEqual(self.sent(result), self.frame(0, 1) + self.frame(0, 1, 2, 3, 4, 5))
        self.assertEqual(result.aborted_lines, 4)

        # at a line period of 10 words its next line is taken with the others' line 2
        result = self.run_frames(16, 0, [6], faults=faults)
        self.assertEqual(self.sent(result), [None, [0], [1], [2, 3], [3, 4], [4, 5], None])
        self.assertEqual(result.aborted_lines, 1)

    def test_lock_loss_then_relock(self):
        # lane 5 loses its EAV on line 2 and sends nothing on line 3, three sync sequences in a row,
        # so it relocks at the SAV of line 4 with its count one line short. Its lines 4 and 5 join
        # the windows of lines 3 and 4 late, and each line from 2 on is dropped once.
        late = lambda frame, number, lane: 10 if lane == 5 else 0
        faults = {(0, 2, 5): self.line(2, 5, 16, end=(0x200,) * 4), (0, 3, 5): []}
        result = self.run_frames(16, 0, [6], late, faults)
        self.assertEqual(self.sent(result), self.frame(0, 1))
        self.assertEqual((result.aborted_lines, result.lock_losses), (4, 1))

    def test_lane_without_a_line_at_frame_end(self):
        # lane 5 leads by 2 words and sends blanking in place of line 1, so its later lines join
        # the others' earlier lines 18 words late. The frame end at lane 5's head drops line 4.
        others_late = lambda frame, number, lane: 0 if lane == 5 else 2
        result = self.run_frames(64, 4, [5, 3], others_late, {(0, 1, 5): []})
        self.assertEqual(self.sent(result), self.frame(0) + self.frame(0, 1, 2))
        self.assertEqual(result.aborted_lines, 4)
        self.assertEqual([slot.reason for slot in result.slots[1:5]], ["not started"] * 3 + ["frame end"])
        frame_end = [packet for packet in result.packets if packet.kind == "end"][0]
        self.assertLess(frame_end.start, result.slots[5].start)

    def test_relock_opens_next_window(self):
        # lane 0 leads by 9 words and loses its lock at an invalid SAV code on line 2. Its line 3
        # comes two line periods of 18 words after its line 1, so it is matched by time, 9 words
        # after the others' line 2 opened. A count is never ahead, so its count of 3 opens line 3.
        bad_sav = self.line(2, 0, 48, start=INVALID_SYNC)
        others_late = lambda frame, number, lane: 0 if lane == 0 else 9
        result = self.run_frames(48, 4, [6, 3], others_late, {(0, 2, 0): bad_sav})
        for numbers in self.sent(result):
            self.assertLessEqual(len(numbers or []), 1)
        self.assertEqual(self.sent(result), self.frame(0, 1, 3, 4, 5) + self.frame(0, 1, 2))
        self.assertEqual((result.aborted_lines, result.lock_losses), (1, 1))

    def test_relock_within_one_and_a_half_periods(self):
        # lane 3, 9 words late, loses its lock at an invalid code word right after an EAV and relocks
        # at the next SAV. After line 1, at 19 words a line, its line 2 keeps its count and joins.
        late = lambda frame, number, lane: 9 if lane == 3 else 0
        lock_loss = {(0, 1, 3): self.line(1, 3, 48) + list(INVALID_SYNC)}
        result = self.run_frames(48, 5, [6], late, lock_loss)
        self.assertEqual(self.sent(result), self.frame(0, 1, 2, 3, 4, 5))
        self.assertEqual((result.aborted_lines, result.lock_losses), (0, 1))

        # the lane locked at the first blanking SAV, which therefore starts no line period, so after
        # line 0 the period is not known, line 1 is dropped, and at 40 words a line line 2 joins by time
        lock_loss = {(0, 0, 3): self.line(0, 3, 48) + list(INVALID_SYNC)}
        result = self.run_frames(48, 26, [6], late, lock_loss)
        self.assertEqual(self.sent(result), self.frame(0, 2, 3, 4, 5))
        self.assertEqual((result.aborted_lines, result.lock_losses), (1, 1))

    def test_relock_in_first_line_after_blanking_line(self):
        # the second frame's line 0 comes one line period of 80 words after the blanking SAV before it,
        # which gives lane 3 its period there. It loses its lock after that line's EAV and relocks at
        # the SAV of line 1, which keeps its count
        late = lambda frame, number, lane: 9 if lane == 3 else 0
        lock_loss = {(1, 0, 3): self.line(0, 3, 48) + list(INVALID_SYNC)}
        result = self.run_frames(48, 66, [2, 4], late, lock_loss)
        self.assertEqual(self.sent(result), self.frame(0, 1) + self.frame(0, 1, 2, 3))
        self.assertEqual((result.aborted_lines, result.lock_losses), (0, 1))

    def test_far_lane_learns_frame_state_in_the_frame(self):
        # after rx_rst_n lane 3 comes 60 words behind the others at 19 words a line, its blanking
        # line too, so it knows its frame state only once the others are in the frame. The windows
        # that open from then on make it join their frame three lines short, so every line is dropped
        result = self.run_frames(64, 3, [4], lead=[(3, 60)])
        self.assertEqual(self.sent(result), [])
        self.assertEqual(result.aborted_lines, 4)

    def missed_line(self, lane, width):
        # an invalid code word in place of the lane's EAV of line 2 and of both sync sequences of line 3
        return {(0, 2, lane): self.line(2, lane, width, end=INVALID_SYNC),
                (0, 3, lane): self.line(3, lane, width, start=INVALID_SYNC, end=INVALID_SYNC)}

    def test_relock_after_missed_line_short_period(self):
        # lane 0, 10 words ahead at 20 words a line, relocks at its SAV of line 4 with a count one
        # short. That line comes 10 words after the others' line 3 opened, which time cannot tell
        # from line 4, so the rest of the frame is dropped.
        early = lambda frame, number, lane: 0 if lane == 0 else 10
        result = self.run_frames(48, 6, [6, 3], early, self.missed_line(0, 48))
        for numbers in self.sent(result):
            self.assertLessEqual(len(numbers or []), 1)
        self.assertEqual(self.sent(result), self.frame(0, 1) + self.frame(0, 1, 2))
        self.assertEqual((result.aborted_lines, result.lock_losses), (4, 1))

    def test_relock_after_missed_line_long_period(self):
        # at 90 words a line lane 5's line 4 comes 88 words after line 3 opened and opens line 4
        skews = (4, 9, 8, 7, 5, 0, 2, 5)
        result = self.run_frames(512, 18, [6, 2], lambda frame, number, lane: skews[lane], self.missed_line(5, 512))
        self.assertEqual(self.sent(result), self.frame(0, 1, 4, 5) + self.frame(0, 1))
        self.assertEqual((result.aborted_lines, result.lock_losses), (2, 1))

    def test_relock_after_missed_line_late_lane(self):
        # lane 1, 16 words late at 18 words a line, relocks at its SAV of line 4 with a count one
        # short, 16 words after the others' line 4 opened. The count names that window, so the line
        # is dropped, and the rest of the frame with it; no packet holds two lines
        late = lambda frame, number, lane: 16 if (frame, lane) == (0, 1) else 0
        result = self.run_frames(16, 8, [6, 3], late, self.missed_line(1, 16))
        self.assertEqual(self.sent(result), self.frame(0, 1, 2))
        self.assertEqual((result.aborted_lines, result.lock_losses), (6, 1))

    def test_frame_received_without_some_lanes(self):
        # after rx_rst_n lanes 2, 3 and 5 lock at the first blanking SAV and the others at its EAV, so
        # only lanes 2, 3 and 5, 9 words behind, know their frame state before the first frame. The
        # others follow that frame's windows and join the next frame in step.
        late = lambda frame, number, lane: 9 if lane in (2, 3, 5) else 0
        result = self.run_frames(64, 30, [3, 4], late, late_lock=(0, 1, 4, 6, 7))
        self.assertEqual(self.sent(result), self.frame(0, 1, 2, 3))
        self.assertEqual(result.lock_losses, 0)

    def test_frame_end_beside_next_frame_start(self):
        # as above, with lane 2 sending blanking in place of line 2. Its frame end marker is discarded
        # once the others' next frame start line is at their heads, before line 2 is decided.
        late = lambda frame, number, lane: 9 if lane in (2, 3, 5) else 0
        result = self.run_frames(64, 30, [3, 4], late, {(0, 2, 2): []}, late_lock=(0, 1, 4, 6, 7))
        self.assertEqual(self.sent(result), self.frame(0, 1, 2, 3))
        self.assertEqual([slot.reason for slot in result.slots[:3]], ["not started"] * 3)

    def test_link_clear_missed_first_sav(self):
        # after a core reset in vertical blanking lane 5, 9 words ahead at 18 words a line, misses its
        # SAV of line 0, through horizontal blanking or an invalid code word at which it loses its
        # lock and relocks at the line's EAV. Its line 1 starts its count and opens the next window.
        early = lambda frame, number, lane: 0 if lane == 5 else 9
        for start in ((0x200,) * 4, INVALID_SYNC):
            faults = {(1, 0, 5): self.line(0, 5, 64, start=start)}
            result = self.run_frames(64, 2, [2, 5], early, faults, resets=[(1, 0)])
            self.assertEqual(self.sent(result), self.frame(0, 1) + self.frame(1, 2, 3, 4), start)
            self.assertEqual((result.aborted_lines, result.lock_losses), (1, int(start == INVALID_SYNC)))
            frame_starts = [packet.data for packet in result.packets if packet.kind == "start"]
            self.assertEqual(frame_starts, [model.short_packet(0x00, 1)] * 2)

    def test_core_reset_between_lines(self):
        # the link clear leaves every count to time and makes the line period unknown. Lane 7, 5 words
        # late at 60 words a line, drops its line 3 once, joins the window that the others open for
        # line 4, and its count holds from there. The open frame is forgotten, so nothing is sent up
        # to the next frame start.
        late = lambda frame, number, lane: 5 if lane == 7 else 0
        result = self.run_frames(64, 44, [6, 3], late, resets=[(0, 3)])
        self.assertEqual(self.sent(result), [None, [0], [1], [2]] + self.frame(0, 1, 2))
        self.assertEqual(result.aborted_lines, 1)
        self.assertEqual([slot.lines[7].late for slot in result.slots[3:6]], [True, False, False])

    def test_lock_losses_keep_the_count(self):
        # lane 2 slips between lines 1 and 2, so it misses line 2 and relocks at its EAV, which
        # counts the line. Lane 6 sends one pixel too many on line 4, and its EAV a word after
        # the failed check is the line's own and counts nothing.
        extra_pixel = self.line(4, 6, 64, end=(0x846, *EAV))
        result = self.run_frames(64, 20, [6], faults={(0, 4, 6): extra_pixel}, slips={(0, 2, 2)})
        self.assertEqual(self.sent(result), self.frame(0, 1, 3, 5))
        self.assertEqual((result.aborted_lines, result.lock_losses), (2, 2))

    def test_lane_two_periods_late(self):
        # lane 3 is 41 words late at a line period of 19 words, so its count is two lines behind
        # the newest window's and every line of the frame is dropped, each once
        late = lambda frame, number, lane: 41 if (frame, lane) == (0, 3) else 0
        result = self.run_frames(64, 3, [4, 3], late)
        self.assertEqual(self.sent(result), self.frame(0, 1, 2))
        self.assertEqual(result.aborted_lines, 4)


class Cases(unittest.TestCase):

    def test_absent_lane_sends_no_sync(self):
        case = gen_cases.tag_wrap_short_lines()
        _, syncs, _ = gen_cases.lane_words(case)
        absent = sum(3 in line.faults for line in case.lines)
        self.assertEqual(absent, 10)
        self.assertEqual(len(syncs[3]), len(syncs[0]) - 2 * absent)

    def test_cases_match_intent_and_files(self):
        # generate() raises when the model and the generator's intent disagree
        for case in gen_cases.all_cases():
            texts, _ = gen_cases.generate(case)
            folder = os.path.join(gen_cases.CASES_FOLDER, case.name)
            for name, text in texts.items():
                with self.subTest(case=case.name, file=name):
                    with open(os.path.join(folder, name)) as handle:
                        self.assertEqual(handle.read(), text)

    def test_case_folders(self):
        for case in gen_cases.all_cases():
            with self.subTest(case=case.name):
                _, problems = model.check_case(os.path.join(gen_cases.CASES_FOLDER, case.name))
                self.assertEqual(problems, [])

    def test_committed_packets_are_well_formed(self):
        for case in gen_cases.all_cases():
            folder = os.path.join(gen_cases.CASES_FOLDER, case.name)
            name = "expected.hex" if case.predictable else "candidates.hex"
            for packet in ppi_decode.split_stream(model.read_hex(os.path.join(folder, name))):
                self.assertNotIn("BAD", ppi_decode.describe(packet))


if __name__ == "__main__":
    unittest.main()
