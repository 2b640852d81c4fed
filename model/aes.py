"""AES-256 block encryption after FIPS-197."""


def _xtime(value):
    value <<= 1
    return value ^ 0x11B if value & 0x100 else value


def _make_sbox():
    # log and antilog tables over the generator 3
    power = [0] * 255
    log = [0] * 256
    value = 1
    for exponent in range(255):
        power[exponent] = value
        log[value] = exponent
        value ^= _xtime(value)

    sbox = []
    for byte in range(256):
        inverse = power[(255 - log[byte]) % 255] if byte else 0
        result = 0x63
        for shift in range(5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox.append(result)
    return sbox


SBOX = _make_sbox()


def key_bytes(key):
    """Accept the key as 32 bytes or as a 256-bit number, first byte in bits 255:248."""
    if isinstance(key, int):
        return key.to_bytes(32, "big")
    key = bytes(key)
    if len(key) != 32:
        raise ValueError("AES-256 needs a 32-byte key")
    return key


def expand_key(key):
    """Return the 15 round keys of AES-256, each a list of 16 bytes."""
    words = [list(key_bytes(key)[4 * i:4 * i + 4]) for i in range(8)]
    rcon = 1
    for i in range(8, 60):
        temp = list(words[i - 1])
        if i % 8 == 0:
            temp = [SBOX[b] for b in temp[1:] + temp[:1]]
            temp[0] ^= rcon
            rcon = _xtime(rcon)
        elif i % 8 == 4:
            temp = [SBOX[b] for b in temp]
        words.append([a ^ b for a, b in zip(words[i - 8], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(15)]


def encrypt_block(round_keys, block):
    # state byte r + 4c is row r of column c, the same order as the input
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    for round_index in range(1, 15):
        state = [SBOX[state[(i + 4 * (i % 4)) % 16]] for i in range(16)]

        if round_index < 14:
            mixed = []
            for c in range(0, 16, 4):
                a0, a1, a2, a3 = state[c:c + 4]
                total = a0 ^ a1 ^ a2 ^ a3
                mixed += [
                    a0 ^ total ^ _xtime(a0 ^ a1),
                    a1 ^ total ^ _xtime(a1 ^ a2),
                    a2 ^ total ^ _xtime(a2 ^ a3),
                    a3 ^ total ^ _xtime(a3 ^ a0),
                ]
            state = mixed

        state = [a ^ b for a, b in zip(state, round_keys[round_index])]
    return bytes(state)


def aes256_encrypt_block(key, block):
    """Encrypt one 16-byte block under a 256-bit key."""
    if len(block) != 16:
        raise ValueError("AES block must be 16 bytes")
    return encrypt_block(expand_key(key), bytes(block))
