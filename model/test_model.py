#!/usr/bin/env python3
# Self-test of the reference model: python3 model/test_model.py [--inject-error]

import os
import struct
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from octans_model import (Descriptor, Engine, Format, Template, OPT_WORDS, REG_FORMAT, REG_TABLE_ADDR,
                          REG_TABLE_COMMIT, REG_TABLE_DATA, RESP_OKAY, RESP_SLVERR, process_frame,
                          template_rows)

# set by --inject-error: the IPv4 example then expects a wrong UDP checksum and must fail
INJECT_ERROR = False


# checksums by plain arithmetic modulo 0xFFFF, kept apart from the model's folding adder

def word_total(data):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    return sum(struct.unpack("!%dH" % (len(data) // 2), bytes(data)))


def checksum_of(total):
    # total is a plain integer sum of nonzero words; the result is sent as 0xFFFF when it is 0
    residue = total % 0xFFFF
    value = 0xFFFF - (residue if residue else 0xFFFF)
    return value if value else 0xFFFF


def ipv4_header_checksum(header):
    cleared = bytearray(header)
    cleared[10:12] = b"\x00\x00"
    residue = word_total(cleared) % 0xFFFF
    return 0xFFFF - (residue if residue else 0xFFFF)


def udp_checksum(frame, ip_offset, ip_version, udp_offset):
    udp_length = struct.unpack_from("!H", frame, udp_offset + 4)[0]
    datagram = bytearray(frame[udp_offset:])
    datagram[6:8] = b"\x00\x00"
    if ip_version == 4:
        pseudo = frame[ip_offset + 12:ip_offset + 20] + struct.pack("!BBH", 0, 17, udp_length)
    else:
        pseudo = frame[ip_offset + 8:ip_offset + 40] + struct.pack("!IxxxB", udp_length, 17)
    return checksum_of(word_total(pseudo) + word_total(datagram))


def field(frame, offset):
    return struct.unpack_from("!H", frame, offset)[0]


# hand-built frames

INNER = bytes.fromhex("02aabbccddee" "021122334455" "88b5") + bytes(range(0x40, 0x40 + 50))
GENEVE = bytes.fromhex("00006558" "12345600")


def ipv4_frame(zero_checksum=False):
    udp_length = 16 + len(INNER)
    udp = struct.pack("!HHHH", 0xC123, 6081, udp_length, 0) + GENEVE + INNER
    header = bytearray(struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + udp_length, 0x1234, 0x4000, 64, 17, 0,
                                   bytes([10, 0, 0, 1]), bytes([10, 1, 2, 3])))
    header[10:12] = struct.pack("!H", ipv4_header_checksum(header))
    ethernet = bytes.fromhex("02005e100002" "02005e100001" "0800")
    frame = bytearray(ethernet + header + udp)
    if not zero_checksum:
        frame[14 + 20 + 6:14 + 20 + 8] = struct.pack("!H", udp_checksum(frame, 14, 4, 34))
    return bytes(frame)


def ipv6_frame(zero_checksum=False):
    udp_length = 16 + len(INNER)
    udp = struct.pack("!HHHH", 0xC456, 6081, udp_length, 0) + GENEVE + INNER
    header = struct.pack("!IHBB16s16s", 0x60012345, udp_length, 17, 64,
                         bytes.fromhex("fd000000000000010000000000000001"),
                         bytes.fromhex("fd000000000000100000000012345678"))
    ethernet = bytes.fromhex("02005e100002" "02005e100001" "86dd")
    frame = bytearray(ethernet + header + udp)
    if not zero_checksum:
        frame[14 + 40 + 6:14 + 40 + 8] = struct.pack("!H", udp_checksum(frame, 14, 6, 54))
    return bytes(frame)


# the template and format of the ranking example
EXAMPLE_T0 = (0x0100, 0x01, bytes.fromhex("a1a2a3a4"))
EXAMPLE_T1 = (0x0100, 0x05, b"")
EXAMPLE_FORMAT = Format(0x0100, 0x03, 1)
DEFAULTS = [Format(0, k, 1) for k in range(4)]


def example_template():
    return Template(template_rows([EXAMPLE_T0, EXAMPLE_T1]))


def example_formats():
    return [EXAMPLE_FORMAT] + DEFAULTS[1:]


class Arithmetic(unittest.TestCase):
    def test_ones_add_zero_rules(self):
        from octans_model import ones_add
        self.assertEqual(ones_add(), 0)
        self.assertEqual(ones_add(0, 0), 0)
        self.assertEqual(ones_add(0xFFFF, 0x0001), 0x0001)
        self.assertEqual(ones_add(0x8000, 0x8000), 0x0001)
        self.assertEqual(ones_add(0xFFFF, 0), 0xFFFF)
        self.assertEqual(ones_add(0x1234, 0xEDCB), 0xFFFF)

    def test_template_rows_layout(self):
        rows = template_rows([EXAMPLE_T0, EXAMPLE_T1])
        self.assertEqual(rows[0] & 0xFFFFFFFF, 0x01010001)
        self.assertEqual((rows[0] >> 32) & 0xFFFFFFFF, 0xA4A3A2A1)
        self.assertEqual((rows[0] >> 64) & 0xFFFFFFFF, 0x00050001)
        self.assertEqual(rows[4] & 0xFFFFFF, 0x010001)
        self.assertEqual((rows[4] >> 24) & 0xFFFFFF, 0x010005)
        self.assertEqual((rows[4] >> 120) & 0xF, 2)
        self.assertEqual((rows[5] >> 72) & 0x1F, 1)
        self.assertEqual((rows[5] >> 77) & 0x1F, 0)
        # 0x0100 + 0x0101 + 0xA1A2 + 0xA3A4 + 0x0100 + 0x0500, folded by hand
        self.assertEqual(rows[5] >> 112, 0x4D48)


class Ranking(unittest.TestCase):
    def test_interface_example(self):
        frame = ipv4_frame()
        descriptor = Descriptor(0, 50, 14, 4, 0x1, (0xCAFEF00D, 0, 0, 0))
        result = process_frame(frame, descriptor, example_template(), example_formats())
        self.assertFalse(result.inconsistent)
        self.assertEqual(result.area.words, 5)
        expected = bytes.fromhex("01000101" "a1a2a3a4" "01000301" "cafef00d" "01000500")
        self.assertEqual(result.frame[50:70], expected)
        self.assertEqual(result.frame[70:], frame[50:])

    def test_ties_and_gaps(self):
        # template key equal to both formats: template first, then format index order
        template = Template(template_rows([(0x0100, 0x03, b""), (0x0200, 0x00, b"")]))
        formats = [Format(0x0100, 0x03, 1), Format(0x0100, 0x03, 0), DEFAULTS[2], Format(0x0100, 0x02, 0)]
        descriptor = Descriptor(0, 50, 14, 4, 0xB, (0x11111111, 0x22222222, 0, 0x44444444))
        result = process_frame(ipv4_frame(), descriptor, template, formats)
        expected = bytes.fromhex("01000200" "01000300" "01000301" "11111111" "01000300" "02000000")
        self.assertEqual(result.frame[50:50 + len(expected)], expected)
        self.assertEqual(result.area.words, 6)

    def test_metadata_before_and_after(self):
        template = Template(template_rows([(0x0100, 0x01, b"")]))
        formats = [Format(0x0000, 0x10, 0), DEFAULTS[1], DEFAULTS[2], Format(0xFFFF, 0x00, 1)]
        descriptor = Descriptor(0, 50, 14, 4, 0x9, (0, 0, 0, 0x01020304))
        result = process_frame(ipv4_frame(), descriptor, template, formats)
        expected = bytes.fromhex("00001000" "01000100" "ffff0001" "01020304")
        self.assertEqual(result.frame[50:66], expected)


class Frames(unittest.TestCase):
    def check_frame(self, frame, result, ip_version, area_words, udp_zero=False):
        self.assertFalse(result.inconsistent, result.errors)
        out = result.frame
        growth = 4 * area_words
        self.assertEqual(len(out), len(frame) + growth)
        udp_offset = 34 if ip_version == 4 else 54
        if ip_version == 4:
            self.assertEqual(field(out, 16), field(frame, 16) + growth)
            self.assertEqual(field(out, 24), ipv4_header_checksum(out[14:34]))
        else:
            self.assertEqual(field(out, 18), field(frame, 18) + growth)
        self.assertEqual(field(out, udp_offset + 4), field(frame, udp_offset + 4) + growth)
        self.assertEqual(out[udp_offset + 8] & 0x3F, area_words)
        if udp_zero:
            self.assertEqual(field(out, udp_offset + 6), 0)
        else:
            expected = udp_checksum(out, 14, ip_version, udp_offset)
            if INJECT_ERROR:
                expected ^= 1
            self.assertEqual(field(out, udp_offset + 6), expected)
        self.assertEqual(out[udp_offset + 16 + growth:], frame[udp_offset + 16:])

    def test_ipv4_example(self):
        frame = ipv4_frame()
        descriptor = Descriptor(0, 50, 14, 4, 0x1, (0xCAFEF00D, 0, 0, 0))
        result = process_frame(frame, descriptor, example_template(), example_formats())
        self.check_frame(frame, result, 4, 5)

    def test_ipv6_example(self):
        frame = ipv6_frame()
        template = Template(template_rows([(0x0102, 0x80, bytes(range(12))), (0x0103, 0x01, b"\xff" * 8)]))
        descriptor = Descriptor(0, 70, 14, 6, 0x5, (0x89ABCDEF, 0, 0x01234567, 0))
        result = process_frame(frame, descriptor, template, DEFAULTS)
        self.check_frame(frame, result, 6, 11)
        self.assertTrue(result.frame[14 + 40 + 9] & 0x40)

    def test_udp_checksum_zero_passes(self):
        for ip_version, build, offset in ((4, ipv4_frame, 50), (6, ipv6_frame, 70)):
            frame = build(zero_checksum=True)
            descriptor = Descriptor(0, offset, 14, ip_version, 0x1, (1, 2, 3, 4))
            result = process_frame(frame, descriptor, example_template(), example_formats())
            self.check_frame(frame, result, ip_version, 5, udp_zero=True)

    def test_zero_result_sent_as_ffff(self):
        # move the last inner word until the new datagram sums to 0xFFFF
        frame = bytearray(ipv4_frame())
        descriptor = Descriptor(0, 50, 14, 4, 0x1, (0xCAFEF00D, 0, 0, 0))
        first = process_frame(bytes(frame), descriptor, example_template(), example_formats())
        out = bytearray(first.frame)
        out[40:42] = b"\x00\x00"
        residue = word_total(out[14 + 12:14 + 20]) + 17 + field(out, 38) + word_total(out[34:])
        adjust = (0xFFFF - residue % 0xFFFF) % 0xFFFF
        frame[-2:] = struct.pack("!H", (field(frame, len(frame) - 2) + adjust) % 0xFFFF)
        frame[40:42] = struct.pack("!H", udp_checksum(frame, 14, 4, 34))
        result = process_frame(bytes(frame), descriptor, example_template(), example_formats())
        self.assertEqual(field(result.frame, 40), 0xFFFF)
        self.check_frame(bytes(frame), result, 4, 5)

    def test_c_bit_from_format_and_input(self):
        frame = bytearray(ipv4_frame())
        frame[43] |= 0x80
        frame[40:42] = struct.pack("!H", udp_checksum(frame, 14, 4, 34))
        formats = [Format(0x0100, 0x83, 0)] + DEFAULTS[1:]
        descriptor = Descriptor(0, 50, 14, 4, 0x1, (0, 0, 0, 0))
        result = process_frame(bytes(frame), descriptor, example_template(), formats)
        self.assertEqual(result.frame[43], 0xC0)
        self.check_frame(bytes(frame), result, 4, 4)

    def test_empty_area(self):
        frame = ipv6_frame()
        descriptor = Descriptor(0, 70, 14, 6, 0, (0, 0, 0, 0))
        result = process_frame(frame, descriptor, Template(template_rows([])), DEFAULTS)
        self.assertEqual(result.frame, frame)

    def test_full_area(self):
        options = [(0x0100 + k, 0x01, bytes([k]) * 4) for k in range(4)]
        descriptor = Descriptor(0, 70, 14, 6, 0xF, (1, 2, 3, 4))
        frame = ipv6_frame()
        result = process_frame(frame, descriptor, Template(template_rows(options)), DEFAULTS)
        self.check_frame(frame, result, 6, OPT_WORDS)


class Inconsistent(unittest.TestCase):
    def classes(self, frame, descriptor, template=None, formats=None):
        result = process_frame(bytes(frame), descriptor, template or example_template(),
                               formats or example_formats())
        self.assertTrue(result.inconsistent)
        self.assertIsNone(result.frame)
        return result.classes()

    def descriptor(self, **changes):
        fields = dict(template=0, opt_offset=50, ip_offset=14, ip_version=4, meta_mask=1, meta=(5, 6, 7, 8))
        fields.update(changes)
        return Descriptor(**fields)

    def test_version(self):
        self.assertEqual(self.classes(ipv4_frame(), self.descriptor(ip_version=5)), [1])
        self.assertEqual(self.classes(ipv6_frame(), self.descriptor()), [1, 2])

    def test_offsets(self):
        self.assertEqual(self.classes(ipv4_frame(), self.descriptor(opt_offset=54)), [2, 3])
        frame = bytearray(ipv4_frame())
        frame[14] = 0x44
        self.assertEqual(self.classes(frame, self.descriptor()), [2])
        self.assertEqual(self.classes(ipv6_frame(), self.descriptor(ip_version=6, opt_offset=66)), [2])

    def test_geneve_not_bare(self):
        frame = bytearray(ipv4_frame())
        frame[42] = 0x01
        self.assertEqual(self.classes(frame, self.descriptor()), [3])

    def test_template_limits(self):
        nine = Template(template_rows([(0x0100, k, b"") for k in range(8)], count=9))
        self.assertEqual(self.classes(ipv4_frame(), self.descriptor(), nine), [4])
        long_template = Template(template_rows([(0x0100, 1, bytes(64))]))
        self.assertEqual(self.classes(ipv4_frame(), self.descriptor(meta_mask=0), long_template), [4])
        # a template above 16 words and an area above OPT_WORDS
        wide = Template(template_rows([(0x0100, 1, bytes(60)), (0x0100, 2, bytes(4))]))
        result = process_frame(ipv4_frame(), self.descriptor(meta_mask=0xF), wide, DEFAULTS)
        self.assertEqual(len(result.area.errors), 2)

        # the area alone: a 12-word template and four 2-word metadata options
        twelve = Template(template_rows([(0x0100, 1, bytes(20)), (0x0100, 2, bytes(20))]))
        result = process_frame(ipv4_frame(), self.descriptor(meta_mask=0xF), twelve, DEFAULTS)
        self.assertEqual(result.area.words, OPT_WORDS + 4)
        self.assertEqual(result.errors, [(4, "option area above OPT_WORDS")])
        result = process_frame(ipv4_frame(), self.descriptor(meta_mask=0x7), twelve, DEFAULTS)
        self.assertEqual(result.area.words, OPT_WORDS + 2)
        self.assertTrue(result.inconsistent)
        result = process_frame(ipv4_frame(), self.descriptor(meta_mask=0x3), twelve, DEFAULTS)
        self.assertEqual(result.area.words, OPT_WORDS)
        self.assertFalse(result.inconsistent)

    def test_length_overflow(self):
        frame = bytearray(ipv4_frame())
        frame[16:18] = struct.pack("!H", 0xFFFF - 19)
        self.assertEqual(self.classes(frame, self.descriptor()), [5])
        frame = bytearray(ipv4_frame())
        frame[38:40] = struct.pack("!H", 0xFFFF - 19)
        self.assertEqual(self.classes(frame, self.descriptor()), [5])
        frame = bytearray(ipv6_frame())
        frame[18:20] = struct.pack("!H", 0xFFFF - 19)
        self.assertEqual(self.classes(frame, self.descriptor(ip_version=6, opt_offset=70)), [5])

        # exactly 0xFFFF is still consistent
        frame = bytearray(ipv6_frame())
        frame[18:20] = struct.pack("!H", 0xFFFF - 20)
        frame[58:60] = struct.pack("!H", 0xFFFF - 20)
        result = process_frame(bytes(frame), self.descriptor(ip_version=6, opt_offset=70),
                               example_template(), example_formats())
        self.assertFalse(result.inconsistent)
        self.assertEqual(field(result.frame, 58), 0xFFFF)

    def test_short_frame(self):
        self.assertEqual(self.classes(ipv4_frame()[:49], self.descriptor()), [6])
        self.assertEqual(self.classes(ipv4_frame()[:30], self.descriptor()), [6])
        result = process_frame(ipv4_frame()[:50], self.descriptor(), example_template(), example_formats())
        self.assertFalse(result.inconsistent)


class Registers(unittest.TestCase):
    def test_commit_and_formats(self):
        engine = Engine()
        self.assertEqual(engine.read(REG_FORMAT[2]), (0x01020000, RESP_OKAY))
        rows = template_rows([EXAMPLE_T0, EXAMPLE_T1])
        for bank, row in enumerate(rows):
            engine.write(REG_TABLE_ADDR, (bank << 8) | 200)
            for k in range(4):
                engine.write(REG_TABLE_DATA[k], (row >> (32 * k)) & 0xFFFFFFFF)
            self.assertEqual(engine.write(REG_TABLE_COMMIT, 0), RESP_OKAY)
        self.assertEqual(engine.table[200], rows)
        engine.write(REG_TABLE_ADDR, 0x600 | 200)
        self.assertEqual(engine.write(REG_TABLE_COMMIT, 0), RESP_SLVERR)
        self.assertEqual(engine.table[200], rows)

    def test_counters(self):
        engine = Engine()
        engine.write(REG_FORMAT[0], EXAMPLE_FORMAT.register())
        engine.table[3] = template_rows([EXAMPLE_T0, EXAMPLE_T1])
        engine.send("fp", Descriptor(3, 50, 14, 4, 1), ipv4_frame())
        engine.send("xp", Descriptor(3, 50, 14, 5, 1), ipv4_frame())
        self.assertEqual(engine.counters, {"fp": [1, 0], "xp": [1, 1]})


def read_hex(folder, name, width):
    with open(os.path.join(folder, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER
    words = [int(line, 16) for line in lines[1:]]
    assert all(len(line) == (width + 3) // 4 for line in lines[1:])
    assert words[0] == len(words) - 1
    return words[1:]


def split_frames(records, last_bit):
    # frames as bytes; an inconsistent expected frame (check bit 0) is None
    frames = []
    data = b""
    for record in records:
        keep = (record >> 256) & 0xFFFFFFFF
        size = bin(keep).count("1")
        assert keep == (1 << size) - 1
        data += (record & ((1 << 256) - 1)).to_bytes(32, "little")[:size]
        if last_bit == 289 and not record >> 291:
            assert (record >> 289) & 3 == 3 and size == 0
            frames.append(None)
            data = b""
        elif (record >> last_bit) & 1:
            frames.append(data)
            data = b""
    assert data == b""
    return frames


class Generated(unittest.TestCase):
    def test_directed_outputs_check_independently(self):
        for case in (gen_cases.directed(), gen_cases.random_2()):
            for source in ("fp", "xp"):
                for descriptor, frame, result, label in case.traffic[source]:
                    if result.inconsistent:
                        continue
                    out = result.frame
                    ip = descriptor.ip_offset
                    udp = descriptor.opt_offset - 16
                    if descriptor.ip_version == 4:
                        header = out[ip:ip + 4 * (out[ip] & 0xF)]
                        self.assertEqual(field(out, ip + 10), ipv4_header_checksum(header), label)
                    if field(frame, udp + 6):
                        self.assertEqual(field(out, udp + 6), udp_checksum(out, ip, descriptor.ip_version, udp),
                                         label)
                    else:
                        self.assertEqual(field(out, udp + 6), 0, label)

    def test_files_replay_through_the_model(self):
        # read the files back as the testbench does and replay them from the register stream on
        with tempfile.TemporaryDirectory() as root:
            gen_cases.directed().write_files(root)
            folder = os.path.join(root, "directed")
            engine = Engine()
            for record in read_hex(folder, "regs.hex", 48):
                op, address, data = record >> 44, (record >> 32) & 0xFFF, record & 0xFFFFFFFF
                if op in (1, 3):
                    self.assertEqual(engine.write(address, data), RESP_OKAY if op == 1 else RESP_SLVERR)
                else:
                    self.assertEqual(engine.read(address), (data, RESP_OKAY if op == 2 else RESP_SLVERR))
            for source in ("fp", "xp"):
                descriptors = read_hex(folder, "%s_desc.hex" % source, 128)
                inputs = split_frames(read_hex(folder, "%s_frames.hex" % source, 292), 288)
                expected = split_frames(read_hex(folder, "%s_expected.hex" % source, 292), 289)
                self.assertEqual(len(descriptors), 2 * len(inputs))
                self.assertEqual(len(inputs), len(expected))
                for index, frame in enumerate(inputs):
                    descriptor = Descriptor.from_beats(descriptors[2 * index], descriptors[2 * index + 1])
                    result = engine.send(source, descriptor, frame)
                    if result.inconsistent:
                        self.assertIsNone(expected[index])
                    else:
                        self.assertEqual(result.frame, expected[index])
                        ip = descriptor.ip_offset
                        udp = descriptor.opt_offset - 16
                        if descriptor.ip_version == 4:
                            header = frame[ip:ip + 4 * (frame[ip] & 0xF)]
                            self.assertEqual(field(frame, ip + 10), ipv4_header_checksum(header))
                        if field(frame, udp + 6):
                            self.assertEqual(field(frame, udp + 6), udp_checksum(frame, ip, descriptor.ip_version,
                                                                                 udp))
            for record in read_hex(folder, "final.hex", 48):
                self.assertEqual(engine.read((record >> 32) & 0xFFF), (record & 0xFFFFFFFF, RESP_OKAY))

    def test_generator_is_deterministic(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            for root in (first, second):
                gen_cases.directed().write_files(root)
            for name in sorted(os.listdir(os.path.join(first, "directed"))):
                with open(os.path.join(first, "directed", name), "rb") as one, \
                        open(os.path.join(second, "directed", name), "rb") as two:
                    self.assertEqual(one.read(), two.read(), name)


    def test_committed_cases_are_current(self):
        committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        with tempfile.TemporaryDirectory() as root:
            for name, generator in gen_cases.GENERATORS.items():
                generator().write_files(root)
                for file_name in sorted(os.listdir(os.path.join(root, name))):
                    with open(os.path.join(root, name, file_name), "rb") as fresh, \
                            open(os.path.join(committed, name, file_name), "rb") as stored:
                        self.assertEqual(fresh.read(), stored.read(), "%s/%s is stale" % (name, file_name))


class CheckerDetectsErrors(unittest.TestCase):
    def test_wrong_checksum_is_caught(self):
        frame = ipv4_frame()
        descriptor = Descriptor(0, 50, 14, 4, 0x1, (0xCAFEF00D, 0, 0, 0))
        result = process_frame(frame, descriptor, example_template(), example_formats())
        corrupted = bytearray(result.frame)
        corrupted[41] ^= 0x01
        result.frame = bytes(corrupted)
        with self.assertRaises(AssertionError):
            Frames("test_ipv4_example").check_frame(frame, result, 4, 5)


if __name__ == "__main__":
    if "--inject-error" in sys.argv:
        sys.argv.remove("--inject-error")
        INJECT_ERROR = True
    unittest.main()
