# Outer header and inner frame builder for the generated cases

from octans_model import get16, put16, ones_add, ones_not, ones_sum_bytes

GENEVE_PORT = 6081
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
ETHERTYPE_VLAN = 0x8100
ETHERTYPE_QINQ = 0x88A8
ETHERTYPE_TEB = 0x6558
ETHERTYPE_INNER = 0x88B5

# inner payload layout: adjust word at inner byte 14, then marker, source and sequence
INNER_ADJUST = 14
INNER_MARKER = b"OCTANS"


class Outer:
    def __init__(self, ip_version=4, vlan_tags=0, ihl=5, inner_length=64, zero_checksum=False,
                 geneve_flags=0, adjust=0):
        self.ip_version = ip_version
        self.vlan_tags = vlan_tags
        self.ihl = ihl
        self.inner_length = inner_length
        self.zero_checksum = zero_checksum
        self.geneve_flags = geneve_flags
        self.adjust = adjust


class Built:
    def __init__(self, frame, ip_offset, opt_offset):
        self.frame = frame
        self.ip_offset = ip_offset
        self.opt_offset = opt_offset

    @property
    def udp_offset(self):
        return self.opt_offset - 16


def inner_frame(rng, source, sequence, length, adjust=0):
    data = bytes([0x02, 0x4F, 0x00, 0x00, 0x00, 0x01])
    data += bytes([0x02, source]) + sequence.to_bytes(4, "big")
    data += ETHERTYPE_INNER.to_bytes(2, "big")
    data += (adjust & 0xFFFF).to_bytes(2, "big")
    data += INNER_MARKER + bytes([source]) + sequence.to_bytes(4, "big")
    if length > len(data):
        data += rng.randbytes(length - len(data))
    return data[:length]


def ipv4_options(words):
    # router alert, then no-operation padding closed by end of list
    if not words:
        return b""
    data = bytes([0x94, 0x04, 0x00, 0x00]) + bytes([0x01] * (4 * words - 5)) + b"\x00"
    return data[:4 * words]


def build(rng, source, sequence, outer):
    entropy = rng.getrandbits(32)

    # outer Ethernet and tags
    frame = bytearray(bytes([0x02, 0x00, 0x5E, 0x10, 0x00, 0x02, 0x02, 0x00, 0x5E, 0x10, 0x00, 0x01]))
    tag_types = [[], [ETHERTYPE_VLAN], [ETHERTYPE_QINQ, ETHERTYPE_VLAN]][outer.vlan_tags]
    for tag_type in tag_types:
        frame += tag_type.to_bytes(2, "big") + (rng.getrandbits(12) | 0x2000).to_bytes(2, "big")
    frame += (ETHERTYPE_IPV4 if outer.ip_version == 4 else ETHERTYPE_IPV6).to_bytes(2, "big")
    ip_offset = len(frame)

    inner = inner_frame(rng, source, sequence, outer.inner_length, outer.adjust)
    udp_length = 16 + len(inner)

    # outer IP
    if outer.ip_version == 4:
        header_length = 4 * max(outer.ihl, 5)
        header = bytearray(header_length)
        header[0] = 0x40 | (outer.ihl & 0xF)
        put16(header, 2, header_length + udp_length)
        put16(header, 4, sequence & 0xFFFF)
        put16(header, 6, 0x4000)
        header[8] = 64
        header[9] = 17
        header[12:16] = bytes([10, 0, source, 1])
        header[16:20] = bytes([10, 1, (entropy >> 8) & 0xFF, entropy & 0xFF])
        header[20:] = ipv4_options(max(outer.ihl, 5) - 5)
    else:
        header = bytearray(40)
        put16(header, 0, 0x6000 | ((entropy >> 16) & 0x0F))
        put16(header, 2, entropy & 0xFFFF)
        put16(header, 4, udp_length)
        header[6] = 17
        header[7] = 64
        header[8:24] = bytes([0xFD, 0, 0, 0, 0, 0, 0, source, 0, 0, 0, 0, 0, 0, 0, 1])
        header[24:40] = bytes([0xFD, 0, 0, 0, 0, 0, 0, 0x10, 0, 0, 0, 0]) + entropy.to_bytes(4, "big")
    frame += header

    # UDP and bare Geneve
    udp = bytearray(8)
    put16(udp, 0, 0xC000 | (entropy & 0x3FFF))
    put16(udp, 2, GENEVE_PORT)
    put16(udp, 4, udp_length)
    geneve = bytes([0x00, outer.geneve_flags, ETHERTYPE_TEB >> 8, ETHERTYPE_TEB & 0xFF])
    geneve += ((sequence * 7 + source) & 0xFFFFFF).to_bytes(3, "big") + b"\x00"
    frame += udp + geneve
    opt_offset = len(frame)
    frame += inner

    built = Built(frame, ip_offset, opt_offset)
    seal(built, outer.ip_version, outer.zero_checksum)
    return built


def pseudo_header(frame, ip_offset, ip_version, udp_length):
    if ip_version == 4:
        return bytes(frame[ip_offset + 12:ip_offset + 20]) + bytes([0, 17]) + udp_length.to_bytes(2, "big")
    return bytes(frame[ip_offset + 8:ip_offset + 40]) + udp_length.to_bytes(4, "big") + bytes([0, 0, 0, 17])


def udp_sum(frame, ip_offset, ip_version, udp_offset):
    # sum of pseudo-header and datagram with the checksum field taken as 0
    udp_length = get16(frame, udp_offset + 4)
    datagram = bytearray(frame[udp_offset:])
    put16(datagram, 6, 0)
    return ones_add(ones_sum_bytes(pseudo_header(frame, ip_offset, ip_version, udp_length)),
                    ones_sum_bytes(datagram))


def seal(built, ip_version, zero_checksum):
    frame = built.frame
    ip_offset = built.ip_offset
    if ip_version == 4:
        header_length = 4 * (frame[ip_offset] & 0xF)
        put16(frame, ip_offset + 10, 0)
        put16(frame, ip_offset + 10, ones_not(ones_sum_bytes(frame[ip_offset:ip_offset + header_length])))
    udp = built.udp_offset
    put16(frame, udp + 6, 0)
    if not zero_checksum:
        check = ones_not(udp_sum(frame, ip_offset, ip_version, udp))
        put16(frame, udp + 6, check if check else 0xFFFF)
