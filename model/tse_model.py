"""Reference model of Sopot-TSE: segmentation, packet format, GCM, ICRC and stream beats."""

from dataclasses import dataclass

from .aes import aes256_encrypt_block
from .gcm import gcm_encrypt, ghash, hash_subkey

__all__ = [
    "QpRow",
    "REQUEST_FIELDS",
    "pack_request",
    "unpack_request",
    "mtu_bytes",
    "message_packets",
    "packet_header",
    "header_length",
    "packet_beats",
    "payload_beats",
    "split_payload",
    "aad_of_header",
    "icrc",
    "gcm_encrypt",
    "aes256_encrypt_block",
    "ghash",
    "hash_subkey",
]


@dataclass
class QpRow:
    key: int
    hkey: int
    esn: int
    salt: int
    dqp: int
    mtu_code: int


# name, lsb, width
REQUEST_FIELDS = (
    ("qp", 0, 8),
    ("write", 8, 1),
    ("se", 9, 1),
    ("length", 16, 32),
    ("raddr", 48, 64),
    ("rkey", 112, 32),
    ("pkey", 144, 16),
    ("sport", 160, 16),
    ("dport", 176, 16),
    ("tclass", 192, 8),
    ("flow", 200, 20),
    ("hop", 224, 8),
    ("src", 232, 128),
    ("dst", 360, 128),
)

MTU_BY_CODE = {1: 256, 2: 512, 3: 1024, 4: 2048, 5: 4096}

# (SEND, RDMA WRITE) by position of the packet in its message
OPCODES = {
    "only": (0x04, 0x0A),
    "first": (0x00, 0x06),
    "middle": (0x01, 0x07),
    "last": (0x02, 0x08),
}
RETH_OPCODES = (0x06, 0x0A)

# byte offset and bits set to ones in the AAD and the ICRC input
VARIANT_BITS = (
    (0, 0x0F),
    (1, 0xFF),
    (2, 0xFF),
    (3, 0xFF),
    (7, 0xFF),
    (46, 0xFF),
    (47, 0xFF),
    (52, 0xFF),
)

ESN_MODULUS = 1 << 64
TAG_BYTES = 16
ICRC_BYTES = 4


def pack_request(qp, write, se, length, raddr=0, rkey=0, pkey=0xFFFF, sport=0xC000,
                 dport=4791, tclass=0, flow=0, hop=64, src=0, dst=0):
    """Build the 512-bit req_data value. Reserved bits are zero."""
    values = locals()
    request = 0
    for name, lsb, width in REQUEST_FIELDS:
        value = int(values[name])
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value:#x} does not fit in {width} bits")
        request |= value << lsb
    return request


def unpack_request(value):
    """Split a req_data value into its fields. Reserved bits are ignored."""
    return {name: (value >> lsb) & ((1 << width) - 1) for name, lsb, width in REQUEST_FIELDS}


def mtu_bytes(code):
    """Return (path MTU in bytes, True if the code is reserved and sets ERROR.MTU)."""
    if not 0 <= code <= 7:
        raise ValueError("MTU code is 3 bits")
    return MTU_BY_CODE.get(code, 256), code not in MTU_BY_CODE


def _mask_variant_fields(data):
    masked = bytearray(data)
    for offset, bits in VARIANT_BITS:
        masked[offset] |= bits
    return bytes(masked)


def aad_of_header(header):
    """The GCM AAD of a packet: its header with the variant fields set to ones."""
    return _mask_variant_fields(header)


def icrc(packet_without_icrc):
    """RoCEv2 ICRC over eight 0xFF bytes and the masked packet, as zlib.crc32 would return it."""
    register = 0xFFFFFFFF
    for byte in b"\xff" * 8 + _mask_variant_fields(packet_without_icrc):
        register ^= byte
        for _ in range(8):
            register = (register >> 1) ^ 0xEDB88320 if register & 1 else register >> 1
    return register ^ 0xFFFFFFFF


def header_length(packet):
    """60, or 76 when the BTH opcode carries a RETH."""
    return 76 if packet[48] in RETH_OPCODES else 60


def packet_header(request, row, index, count, payload_length):
    """Headers of packet `index` of `count`, from an unpacked request. row.esn is the first packet's ESN."""
    write = request["write"]
    first = index == 0
    last = index == count - 1
    if count == 1:
        position = "only"
    elif first:
        position = "first"
    elif last:
        position = "last"
    else:
        position = "middle"
    opcode = OPCODES[position][write]
    reth = bool(write) and first

    pad = -payload_length % 4
    ip_length = 8 + 12 + (16 if reth else 0) + payload_length + pad + TAG_BYTES + ICRC_BYTES
    se = 1 if request["se"] and last and not write else 0
    psn = (row.esn + index) % (1 << 24)
    tclass = request["tclass"]
    flow = request["flow"]

    # IPv6
    header = bytes([0x60 | tclass >> 4, (tclass & 0x0F) << 4 | flow >> 16])
    header += (flow & 0xFFFF).to_bytes(2, "big")
    header += ip_length.to_bytes(2, "big")
    header += bytes([17, request["hop"]])
    header += request["src"].to_bytes(16, "big")
    header += request["dst"].to_bytes(16, "big")

    # UDP
    header += request["sport"].to_bytes(2, "big")
    header += request["dport"].to_bytes(2, "big")
    header += ip_length.to_bytes(2, "big")
    header += bytes(2)

    # BTH
    header += bytes([opcode, se << 7 | pad << 4])
    header += request["pkey"].to_bytes(2, "big")
    header += bytes(1)
    header += row.dqp.to_bytes(3, "big")
    header += bytes([0x80 if last else 0])
    header += psn.to_bytes(3, "big")

    # RETH
    if reth:
        header += request["raddr"].to_bytes(8, "big")
        header += request["rkey"].to_bytes(4, "big")
        header += request["length"].to_bytes(4, "big")
    return header


def message_packets(req_value, row, payload):
    """Every packet of one message as sent, in order. Advances row.esn by the packet count."""
    request = unpack_request(req_value)
    length = request["length"]
    if len(payload) != length:
        raise ValueError(f"payload has {len(payload)} bytes, the request says {length}")

    mtu, _ = mtu_bytes(row.mtu_code)
    count = max(1, -(-length // mtu))

    packets = []
    for index in range(count):
        chunk = bytes(payload[index * mtu:(index + 1) * mtu])
        header = packet_header(request, row, index, count, len(chunk))
        esn = (row.esn + index) % ESN_MODULUS
        iv = row.salt.to_bytes(4, "big") + esn.to_bytes(8, "big")
        ciphertext, tag = gcm_encrypt(row.key, iv, chunk, aad_of_header(header), h=row.hkey)
        body = header + ciphertext + bytes(-len(chunk) % 4) + tag
        packets.append(body + icrc(body).to_bytes(4, "little"))

    row.esn = (row.esn + count) % ESN_MODULUS
    return packets


def _beats(data, last):
    beats = []
    for offset in range(0, len(data), 16):
        chunk = data[offset:offset + 16]
        beats.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, 0))
    if last and beats:
        beats[-1] = beats[-1][:2] + (1,)
    return beats


def packet_beats(packet, header_len):
    """Egress beats (tdata, tkeep, tlast) of one packet."""
    trailer = TAG_BYTES + ICRC_BYTES
    beats = _beats(packet[:header_len], False)
    beats += _beats(packet[header_len:-trailer], False)
    beats += _beats(packet[-trailer:-ICRC_BYTES], False)
    beats += _beats(packet[-ICRC_BYTES:], True)
    return beats


def payload_beats(payload):
    """Payload stream beats (tdata, tkeep, tlast) of one message."""
    beats = _beats(payload, True)
    return [(tdata, 0xFFFF, tlast) for tdata, _, tlast in beats]


def split_payload(beats, lengths):
    """Cut a payload stream into messages as the block does.

    Returns the payload of every message and the set of ERROR bits raised
    ("EARLY_TLAST", "LATE_TLAST"). The request lengths decide where each
    message ends, whatever pay_tlast says.
    """
    stream = iter(beats)
    payloads = []
    errors = set()
    for length in lengths:
        expected = -(-length // 16)
        data = bytearray()
        for count in range(1, expected + 1):
            beat = next(stream, None)
            if beat is None:
                raise ValueError("payload stream ends inside a message")
            tdata, _, tlast = beat
            data += tdata.to_bytes(16, "little")

            if tlast and count < expected:
                errors.add("EARLY_TLAST")
                break

            if count == expected and not tlast:
                errors.add("LATE_TLAST")
                for _, _, tlast in stream:
                    if tlast:
                        break

        payloads.append(bytes(data[:length]).ljust(length, b"\x00"))
    return payloads, errors
