"""Tests of the Python reference model."""

import random
import sys
import zlib
from pathlib import Path

import pytest
from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import (  # noqa: E402
    QpRow,
    aad_of_header,
    aes256_encrypt_block,
    gcm_encrypt,
    hash_subkey,
    header_length,
    icrc,
    message_packets,
    mtu_bytes,
    pack_request,
    packet_beats,
    payload_beats,
    split_payload,
    unpack_request,
)

CASES = ROOT / "tests" / "cases" / "model"

MTU = {0: 256, 1: 256, 2: 512, 3: 1024, 4: 2048, 5: 4096, 6: 256, 7: 256}

# (SEND, RDMA WRITE)
OPCODES = {
    "only": (0x04, 0x0A),
    "first": (0x00, 0x06),
    "middle": (0x01, 0x07),
    "last": (0x02, 0x08),
}


def read_cases(name):
    cases = []
    for block in (CASES / name).read_text().split("\n\n"):
        fields = {}
        for line in block.splitlines():
            if line.startswith("#") or "=" not in line:
                continue
            key, _, value = line.partition("=")
            fields[key.strip()] = value.strip()
        if fields:
            cases.append(fields)
    return cases


def make_row(seed=1, mtu_code=5, esn=0):
    rng = random.Random(seed)
    key = rng.randbytes(32)
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    hkey = encryptor.update(bytes(16)) + encryptor.finalize()
    return QpRow(
        key=int.from_bytes(key, "big"),
        hkey=int.from_bytes(hkey, "big"),
        esn=esn,
        salt=rng.getrandbits(32),
        dqp=rng.getrandbits(24),
        mtu_code=mtu_code,
    )


def copy_row(row):
    return QpRow(**vars(row))


def masked(data):
    data = bytearray(data)
    data[0] |= 0x0F
    data[1:4] = b"\xff\xff\xff"
    data[7] = 0xFF
    data[46:48] = b"\xff\xff"
    data[52] = 0xFF
    return bytes(data)


def zlib_icrc(packet_without_icrc):
    return zlib.crc32(b"\xff" * 8 + masked(packet_without_icrc))


def parse(packet):
    opcode = packet[48]
    header_len = 76 if opcode in (0x06, 0x0A) else 60
    fields = {
        "version": packet[0] >> 4,
        "tclass": (packet[0] & 0x0F) << 4 | packet[1] >> 4,
        "flow": int.from_bytes(packet[1:4], "big") & 0xFFFFF,
        "ip_length": int.from_bytes(packet[4:6], "big"),
        "next_header": packet[6],
        "hop": packet[7],
        "src": int.from_bytes(packet[8:24], "big"),
        "dst": int.from_bytes(packet[24:40], "big"),
        "sport": int.from_bytes(packet[40:42], "big"),
        "dport": int.from_bytes(packet[42:44], "big"),
        "udp_length": int.from_bytes(packet[44:46], "big"),
        "udp_checksum": int.from_bytes(packet[46:48], "big"),
        "opcode": opcode,
        "se": packet[49] >> 7,
        "migreq": packet[49] >> 6 & 1,
        "padcnt": packet[49] >> 4 & 3,
        "tver": packet[49] & 0x0F,
        "pkey": int.from_bytes(packet[50:52], "big"),
        "resv8a": packet[52],
        "dqp": int.from_bytes(packet[53:56], "big"),
        "ackreq": packet[56] >> 7,
        "resv7": packet[56] & 0x7F,
        "psn": int.from_bytes(packet[57:60], "big"),
        "header": packet[:header_len],
        "body": packet[header_len:-20],
        "tag": packet[-20:-4],
        "icrc": packet[-4:],
    }
    if header_len == 76:
        fields["raddr"] = int.from_bytes(packet[60:68], "big")
        fields["rkey"] = int.from_bytes(packet[68:72], "big")
        fields["dma_length"] = int.from_bytes(packet[72:76], "big")
    return fields


def check_message(row, payload, qp=0, write=0, se=0, **request):
    """Send one message through the model and check every packet against the interface rules."""
    value = pack_request(qp, write, se, len(payload), **request)
    fields_in = unpack_request(value)
    start = row.esn
    original = copy_row(row)
    packets = message_packets(value, row, payload)

    mtu = MTU[original.mtu_code]
    count = max(1, -(-len(payload) // mtu))
    assert len(packets) == count
    assert row.esn == (start + count) % 2**64

    if count == 1:
        positions = ["only"]
    else:
        positions = ["first"] + ["middle"] * (count - 2) + ["last"]

    for index, (packet, position) in enumerate(zip(packets, positions)):
        fields = parse(packet)
        chunk = payload[index * mtu:(index + 1) * mtu]
        pad = -len(chunk) % 4
        last = index == count - 1
        reth = bool(write) and index == 0

        # headers
        assert fields["opcode"] == OPCODES[position][write]
        assert len(fields["header"]) == (76 if reth else 60)
        assert header_length(packet) == len(fields["header"])
        assert fields["version"] == 6
        assert fields["tclass"] == fields_in["tclass"]
        assert fields["flow"] == fields_in["flow"]
        assert fields["hop"] == fields_in["hop"]
        assert fields["next_header"] == 17
        assert fields["src"] == fields_in["src"]
        assert fields["dst"] == fields_in["dst"]
        assert fields["sport"] == fields_in["sport"]
        assert fields["dport"] == fields_in["dport"]
        assert fields["udp_checksum"] == 0
        assert fields["se"] == int(bool(se) and not write and last)
        assert fields["migreq"] == 0
        assert fields["tver"] == 0
        assert fields["pkey"] == fields_in["pkey"]
        assert fields["resv8a"] == 0
        assert fields["dqp"] == original.dqp
        assert fields["ackreq"] == int(last)
        assert fields["resv7"] == 0
        assert fields["psn"] == (start + index) % 2**24
        if reth:
            assert fields["raddr"] == fields_in["raddr"]
            assert fields["rkey"] == fields_in["rkey"]
            assert fields["dma_length"] == len(payload)

        # lengths and pad
        assert fields["padcnt"] == pad
        assert len(fields["body"]) == len(chunk) + pad
        assert fields["body"][len(chunk):] == bytes(pad)
        assert len(packet) % 4 == 0
        assert fields["ip_length"] == len(packet) - 40
        assert fields["udp_length"] == len(packet) - 40

        # GCM, pad neither encrypted nor authenticated
        esn = (start + index) % 2**64
        iv = original.salt.to_bytes(4, "big") + esn.to_bytes(8, "big")
        ciphertext = fields["body"][:len(chunk)]
        aead = AESGCM(original.key.to_bytes(32, "big"))
        assert aead.decrypt(iv, ciphertext + fields["tag"], masked(fields["header"])) == chunk

        # ICRC
        assert fields["icrc"] == zlib_icrc(packet[:-4]).to_bytes(4, "little")
    return packets


# AES and GCM

def test_fips197_aes256():
    (case,) = read_cases("fips197_aes256.txt")
    key = bytes.fromhex(case["K"])
    plaintext = bytes.fromhex(case["P"])
    assert aes256_encrypt_block(key, plaintext).hex() == case["C"]
    assert aes256_encrypt_block(int.from_bytes(key, "big"), plaintext).hex() == case["C"]


@pytest.mark.parametrize("case", read_cases("gcm_aes256.txt"), ids=lambda case: "case" + case["case"])
def test_gcm_spec_vectors(case):
    key = bytes.fromhex(case["K"])
    ciphertext, tag = gcm_encrypt(
        key, bytes.fromhex(case["IV"]), bytes.fromhex(case["P"]), bytes.fromhex(case["A"]))
    assert hash_subkey(key) == int(case["H"], 16)
    assert ciphertext.hex() == case["C"]
    assert tag.hex() == case["T"]


GCM_LENGTHS = list(range(0, 34)) + [255, 256, 257, 1001, 1002, 1003, 2048] + list(range(4080, 4097))


@pytest.mark.parametrize("aad_length", [60, 76])
@pytest.mark.parametrize("length", GCM_LENGTHS)
def test_gcm_against_cryptography(length, aad_length):
    rng = random.Random(length * 100 + aad_length)
    key = rng.randbytes(32)
    iv = rng.randbytes(12)
    aad = rng.randbytes(aad_length)
    plaintext = rng.randbytes(length)
    ciphertext, tag = gcm_encrypt(key, iv, plaintext, aad)
    assert ciphertext + tag == AESGCM(key).encrypt(iv, plaintext, aad)


def test_gcm_uses_given_hash_subkey():
    key = bytes(range(32))
    iv = bytes(12)
    honest = gcm_encrypt(key, iv, b"payload", b"header", h=hash_subkey(key))
    assert honest == gcm_encrypt(key, iv, b"payload", b"header")
    assert gcm_encrypt(key, iv, b"payload", b"header", h=1)[1] != honest[1]


# ICRC and variant fields

HEADER_FIELDS = dict(tclass=0xB8, flow=0xABCDE, hop=17, src=0x20010DB8 << 96 | 1, dst=0x20010DB8 << 96 | 2)


@pytest.mark.parametrize("write", [0, 1])
@pytest.mark.parametrize("length", [0, 1, 255, 1001, 4096])
def test_icrc_matches_zlib_over_prefix_and_masked_bytes(write, length):
    row = make_row(seed=length, mtu_code=3)
    payload = random.Random(length).randbytes(length)
    packets = message_packets(pack_request(5, write, 0, length, **HEADER_FIELDS), row, payload)
    for packet in packets:
        assert icrc(packet[:-4]) == zlib_icrc(packet[:-4])
        assert packet[-4:] == icrc(packet[:-4]).to_bytes(4, "little")


def test_plain_crc32_differs():
    row = make_row(mtu_code=3)
    payload = random.Random(2).randbytes(700)
    for packet in message_packets(pack_request(5, 1, 0, 700, **HEADER_FIELDS), row, payload):
        body = packet[:-4]
        assert icrc(body) != zlib.crc32(body)
        assert icrc(body) != zlib.crc32(masked(body))
        assert icrc(body) != zlib.crc32(b"\xff" * 8 + body)


def test_variant_fields_keep_tag_and_icrc():
    payload = random.Random(3).randbytes(1500)
    row = make_row(mtu_code=2, esn=40)
    sent = pack_request(9, 0, 1, 1500, tclass=0, flow=0, hop=64)
    rewritten = pack_request(9, 0, 1, 1500, tclass=0x2E, flow=0x54321, hop=63)
    original = message_packets(sent, copy_row(row), payload)
    routed = message_packets(rewritten, copy_row(row), payload)
    assert len(original) == len(routed) == 3
    for before, after in zip(original, routed):
        assert before[:8] != after[:8]
        assert aad_of_header(before[:60]) == aad_of_header(after[:60])
        assert before[-20:-4] == after[-20:-4]
        assert before[-4:] == after[-4:]
        assert before[8:] == after[8:]


def test_invariant_field_changes_tag_and_icrc():
    payload = bytes(100)
    row = make_row()
    (before,) = message_packets(pack_request(9, 0, 0, 100, sport=0xC000), copy_row(row), payload)
    (after,) = message_packets(pack_request(9, 0, 0, 100, sport=0xC001), copy_row(row), payload)
    assert before[-20:-4] != after[-20:-4]
    assert before[-4:] != after[-4:]


# Segmentation

@pytest.mark.parametrize("write", [0, 1])
def test_zero_length_is_one_empty_packet(write):
    (packet,) = check_message(make_row(), b"", write=write, raddr=0x1234, rkey=0x55)
    header_len = 76 if write else 60
    assert len(packet) == header_len + 16 + 4
    assert parse(packet)["ip_length"] == header_len - 40 + 20
    assert len(packet_beats(packet, header_len)) == header_len // 16 + 1 + 2


@pytest.mark.parametrize("write", [0, 1])
@pytest.mark.parametrize("mtu_code", range(8))
def test_mtu_boundaries(mtu_code, write):
    mtu = MTU[mtu_code]
    rng = random.Random(mtu_code)
    for length in sorted({mtu, mtu + 1, 4096}):
        row = make_row(seed=length, mtu_code=mtu_code, esn=rng.getrandbits(64))
        payload = rng.randbytes(length)
        check_message(row, payload, write=write, se=1, raddr=rng.getrandbits(64), rkey=rng.getrandbits(32),
                      **HEADER_FIELDS)


@pytest.mark.parametrize(
    "write, expected",
    [(0, [0x00, 0x01, 0x01, 0x02]), (1, [0x06, 0x07, 0x07, 0x08])],
)
def test_opcode_sequence(write, expected):
    packets = check_message(make_row(mtu_code=1), bytes(1000), write=write, se=1)
    assert [packet[48] for packet in packets] == expected
    assert [header_length(packet) for packet in packets] == [76 if write else 60] + [60] * 3
    assert [packet[49] >> 7 for packet in packets] == [0, 0, 0, 0 if write else 1]
    assert [packet[56] >> 7 for packet in packets] == [0, 0, 0, 1]

    (only,) = check_message(make_row(mtu_code=1), bytes(256), write=write)
    assert only[48] == (0x0A if write else 0x04)


@pytest.mark.parametrize("write", [0, 1])
@pytest.mark.parametrize("length, pad", [(1000, 0), (1001, 3), (1002, 2), (1003, 1)])
def test_pad_count(length, pad, write):
    packets = check_message(make_row(mtu_code=1), random.Random(length).randbytes(length), write=write)
    last = parse(packets[-1])
    assert last["padcnt"] == pad
    assert len(last["body"]) == length - 768 + pad
    assert last["ip_length"] == 8 + 12 + (length - 768) + pad + 16 + 4
    assert all(parse(packet)["padcnt"] == 0 for packet in packets[:-1])


def test_esn_advance_and_psn_wrap():
    row = make_row(mtu_code=1, esn=2**24 - 2)
    packets = check_message(row, bytes(1024))
    assert [parse(packet)["psn"] for packet in packets] == [0xFFFFFE, 0xFFFFFF, 0, 1]
    assert row.esn == 2**24 + 2

    packets = check_message(row, bytes(300), write=1)
    assert [parse(packet)["psn"] for packet in packets] == [2, 3]
    assert row.esn == 2**24 + 4


def test_esn_wraps_at_64_bits():
    row = make_row(mtu_code=1, esn=2**64 - 1)
    check_message(row, bytes(512))
    assert row.esn == 1


def test_payload_length_must_match_request():
    with pytest.raises(ValueError):
        message_packets(pack_request(0, 0, 0, 10), make_row(), bytes(9))


# Requests and MTU codes

def test_request_bit_layout():
    fields = dict(qp=0xA5, write=1, se=1, length=0x12345678, raddr=0x0123456789ABCDEF, rkey=0xCAFEF00D,
                  pkey=0x8001, sport=0xC123, dport=4791, tclass=0x5A, flow=0xFEDCB, hop=0x3C,
                  src=(1 << 127) | 0x1111, dst=(1 << 126) | 0x2222)
    value = pack_request(**fields)
    assert value & 0xFF == 0xA5
    assert value >> 8 & 3 == 3
    assert value >> 16 & 0xFFFFFFFF == 0x12345678
    assert value >> 48 & (2**64 - 1) == 0x0123456789ABCDEF
    assert value >> 112 & 0xFFFFFFFF == 0xCAFEF00D
    assert value >> 144 & 0xFFFF == 0x8001
    assert value >> 160 & 0xFFFF == 0xC123
    assert value >> 176 & 0xFFFF == 4791
    assert value >> 192 & 0xFF == 0x5A
    assert value >> 200 & 0xFFFFF == 0xFEDCB
    assert value >> 224 & 0xFF == 0x3C
    assert value >> 232 & (2**128 - 1) == fields["src"]
    assert value >> 360 & (2**128 - 1) == fields["dst"]

    reserved = (0x3F << 10) | (0xF << 220) | (0xFFFFFF << 488)
    assert value & reserved == 0
    assert value < 2**512
    assert unpack_request(value | reserved) == fields


def test_request_defaults_and_range():
    fields = unpack_request(pack_request(3, 0, 0, 64))
    assert (fields["pkey"], fields["sport"], fields["dport"], fields["hop"]) == (0xFFFF, 0xC000, 4791, 64)
    with pytest.raises(ValueError):
        pack_request(0, 0, 0, 0, flow=1 << 20)
    with pytest.raises(ValueError):
        pack_request(256, 0, 0, 0)


def test_mtu_codes():
    assert [mtu_bytes(code) for code in range(8)] == [
        (256, True), (256, False), (512, False), (1024, False),
        (2048, False), (4096, False), (256, True), (256, True),
    ]


# Stream beats

@pytest.mark.parametrize("write", [0, 1])
@pytest.mark.parametrize("length", [0, 1, 3, 4, 5, 12, 15, 16, 17, 31, 32, 33, 250, 256])
def test_packet_beats(length, write):
    row = make_row(mtu_code=1)
    (packet,) = message_packets(pack_request(1, write, 0, length), row, bytes(range(256))[:length])
    header_len = 76 if write else 60
    beats = packet_beats(packet, header_len)

    header_beats = header_len // 16 + 1
    cipher_beats = -(-length // 16)
    assert len(beats) == header_beats + cipher_beats + 2
    keeps = [tkeep for _, tkeep, _ in beats]
    assert keeps[:header_beats] == [0xFFFF] * (header_beats - 1) + [0x0FFF]
    if cipher_beats:
        tail = length % 16
        last_keep = (1 << (-(-tail // 4) * 4)) - 1 if tail else 0xFFFF
        assert keeps[header_beats:-2] == [0xFFFF] * (cipher_beats - 1) + [last_keep]
    assert keeps[-2:] == [0xFFFF, 0x000F]
    assert [tlast for _, _, tlast in beats] == [0] * (len(beats) - 1) + [1]

    # kept bytes rebuild the packet, null bytes are zero
    sent = b""
    for tdata, tkeep, _ in beats:
        data = tdata.to_bytes(16, "little")
        count = tkeep.bit_length()
        assert tkeep == (1 << count) - 1
        assert data[count:] == bytes(16 - count)
        sent += data[:count]
    assert sent == packet


def test_payload_beats():
    assert payload_beats(b"") == []
    payload = bytes(range(1, 34))
    beats = payload_beats(payload)
    assert [(tkeep, tlast) for _, tkeep, tlast in beats] == [(0xFFFF, 0), (0xFFFF, 0), (0xFFFF, 1)]
    assert beats[0][0] & 0xFF == 1
    assert beats[0][0] >> 120 == 16
    assert beats[2][0] == 33


def test_split_payload_in_order():
    first = bytes(range(20))
    second = bytes(range(100, 132))
    beats = payload_beats(first) + payload_beats(second)
    assert split_payload(beats, [20, 0, 32]) == ([first, b"", second], set())


def test_split_payload_early_tlast():
    beats = payload_beats(bytes(range(16))) + payload_beats(b"\x77" * 16)
    payloads, errors = split_payload(beats, [40, 16])
    assert payloads == [bytes(range(16)) + bytes(24), b"\x77" * 16]
    assert errors == {"EARLY_TLAST"}


def test_split_payload_late_tlast():
    # a 10-byte message is one beat, so the two beats up to pay_tlast are dropped
    beats = payload_beats(bytes(range(48))) + payload_beats(b"\x55" * 5)
    payloads, errors = split_payload(beats, [10, 5])
    assert payloads == [bytes(range(10)), b"\x55" * 5]
    assert errors == {"LATE_TLAST"}
