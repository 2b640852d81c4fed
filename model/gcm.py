"""GHASH and AES-256-GCM after NIST SP 800-38D."""

from .aes import encrypt_block, expand_key

# x^128 + x^7 + x^2 + x + 1 in the bit-reflected order of GCM
_R = 0xE1 << 120


def _block_int(value):
    return value if isinstance(value, int) else int.from_bytes(value, "big")


def _zero_pad(data):
    return bytes(data) + bytes(-len(data) % 16)


def gf_multiply(x, y):
    """Product of two GF(2^128) elements, first block byte in bits 127:120."""
    product = 0
    for bit in range(127, -1, -1):
        if (x >> bit) & 1:
            product ^= y
        y = (y >> 1) ^ _R if y & 1 else y >> 1
    return product


def ghash(h, aad, ciphertext):
    """GHASH over the padded AAD, the padded ciphertext and the length block."""
    h = _block_int(h)
    lengths = (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")
    data = _zero_pad(aad) + _zero_pad(ciphertext) + lengths

    digest = 0
    for offset in range(0, len(data), 16):
        digest = gf_multiply(digest ^ int.from_bytes(data[offset:offset + 16], "big"), h)
    return digest


def hash_subkey(key):
    """H = AES(K, 0) as a 128-bit number."""
    return int.from_bytes(encrypt_block(expand_key(key), bytes(16)), "big")


def gcm_encrypt(key, iv, plaintext, aad, h=None):
    """Return (ciphertext, tag). Pass h to hash with a stored subkey instead of AES(K, 0)."""
    round_keys = expand_key(key)
    if h is None:
        h = int.from_bytes(encrypt_block(round_keys, bytes(16)), "big")

    iv = bytes(iv)
    if len(iv) == 12:
        j0 = iv + b"\x00\x00\x00\x01"
    else:
        j0 = ghash(h, b"", iv).to_bytes(16, "big")

    # counter blocks step in the low 32 bits only
    counter = int.from_bytes(j0, "big")
    ciphertext = bytearray()
    for offset in range(0, len(plaintext), 16):
        counter = (counter & ~0xFFFFFFFF) | ((counter + 1) & 0xFFFFFFFF)
        keystream = encrypt_block(round_keys, counter.to_bytes(16, "big"))
        ciphertext += bytes(p ^ k for p, k in zip(plaintext[offset:offset + 16], keystream))

    mask = int.from_bytes(encrypt_block(round_keys, j0), "big")
    tag = ghash(h, aad, ciphertext) ^ mask
    return bytes(ciphertext), tag.to_bytes(16, "big")
