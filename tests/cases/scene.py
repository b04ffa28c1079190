"""Front-end sample scene shared by the case generator and the testbench (tb/tb_pkg.sv)."""

import numpy as np

ELEMENTS = 32
COLUMNS = 8
FIELD_SALT = 0x5BD1E995


def mix(value):
    """32-bit integer hash; the bench computes the same in scene_mix."""
    value = np.asarray(value, dtype=np.uint32)
    value = value ^ (value >> np.uint32(16))
    value = value * np.uint32(0x7FEB352D)
    value = value ^ (value >> np.uint32(15))
    value = value * np.uint32(0x846CA68B)
    value = value ^ (value >> np.uint32(16))
    return value


def signed12(value):
    value = np.asarray(value, dtype=np.int64) & 0xFFF
    return np.where(value >= 0x800, value - 0x1000, value)


class Scene:
    """Noise on every instant plus a bottom echo that moves across the array from ping to ping."""

    FIELDS = ("seed", "noise_shift", "echo_shift", "move_x", "move_y", "bottom", "descent", "echo_length")

    def __init__(self, seed=1, noise_shift=4, echo_shift=0, move_x=1, move_y=0, bottom=112,
                 descent=0, echo_length=32):
        self.seed = seed
        self.noise_shift = noise_shift
        self.echo_shift = echo_shift
        self.move_x = move_x
        self.move_y = move_y
        self.bottom = bottom
        self.descent = descent          # sixteenths of an instant per ping
        self.echo_length = echo_length

    def params(self):
        return [getattr(self, name) & 0xFFFFFFFF for name in self.FIELDS]

    def bottom_at(self, ping):
        return self.bottom - ((ping * self.descent) >> 4)

    def words(self, ping, instants):
        """12-bit words, shape (len(instants), 64): word 2e is I and 2e + 1 is Q of element e."""
        instants = np.asarray(instants, dtype=np.int64)
        index = np.arange(2 * ELEMENTS, dtype=np.int64)
        element = index // 2
        part = index % 2

        base = mix((self.seed + ping * 0x10000 + instants) & 0xFFFFFFFF).astype(np.int64)
        noise_hash = mix((base[:, None] + index[None, :]) & 0xFFFFFFFF)
        noise = signed12(noise_hash) >> self.noise_shift

        row = element // COLUMNS + self.move_x * ping
        column = element % COLUMNS + self.move_y * ping
        field_base = mix(((self.seed ^ FIELD_SALT) + instants) & 0xFFFFFFFF).astype(np.int64)
        total = np.zeros((len(instants), 2 * ELEMENTS), dtype=np.int64)
        for step_x, step_y in ((0, 0), (1, 0), (0, 1), (1, 1)):
            key = (((row + step_x) & 0xFF) << 9) + (((column + step_y) & 0xFF) << 1) + part
            total += signed12(mix((field_base[:, None] + key[None, :]) & 0xFFFFFFFF))
        echo = (total >> 2) >> self.echo_shift

        start = self.bottom_at(ping)
        inside = (instants >= start) & (instants < start + self.echo_length)
        value = noise + np.where(inside[:, None], echo, 0)
        return np.clip(value, -2048, 2047) & 0xFFF

    def window(self, ping, ws, shift):
        """Reduced (I, Q) of the 256 window instants of one ping, as int64 arrays (256, 32)."""
        words = self.words(ping, range(ws, ws + 256))
        value = signed12(words)
        if shift > 0:
            value = (value + (1 << (shift - 1))) >> shift
        value = np.clip(value, -128, 127)
        return value[:, 0::2], value[:, 1::2]
