MASK = (1 << 64) - 1


def _round_constant_bit(t):
    if t % 255 == 0:
        return 1
    register = 1
    for _ in range(t % 255):
        register <<= 1
        if register & 0x100:
            register ^= 0x171
    return register & 1


def _round_constants():
    constants = []
    for round_index in range(24):
        value = 0
        for j in range(7):
            if _round_constant_bit(j + 7 * round_index):
                value |= 1 << ((1 << j) - 1)
        constants.append(value)
    return constants


def _rotations():
    offsets = [0] * 25
    x, y = 1, 0
    for t in range(24):
        offsets[x + 5 * y] = ((t + 1) * (t + 2) // 2) % 64
        x, y = y, (2 * x + 3 * y) % 5
    return offsets


ROUND_CONSTANTS = _round_constants()
ROTATIONS = _rotations()


def _rotate(value, amount):
    return ((value << amount) | (value >> (64 - amount))) & MASK if amount else value


def keccak_round(lanes, constant):
    # theta
    column = [lanes[x] ^ lanes[x + 5] ^ lanes[x + 10] ^ lanes[x + 15] ^ lanes[x + 20] for x in range(5)]
    effect = [column[(x - 1) % 5] ^ _rotate(column[(x + 1) % 5], 1) for x in range(5)]
    lanes = [lanes[i] ^ effect[i % 5] for i in range(25)]

    # rho and pi
    moved = [0] * 25
    for x in range(5):
        for y in range(5):
            moved[y + 5 * ((2 * x + 3 * y) % 5)] = _rotate(lanes[x + 5 * y], ROTATIONS[x + 5 * y])

    # chi
    lanes = [moved[i] ^ (~moved[(i % 5 + 1) % 5 + 5 * (i // 5)] & moved[(i % 5 + 2) % 5 + 5 * (i // 5)])
             for i in range(25)]

    # iota
    lanes[0] ^= constant
    return lanes


def keccak_f1600(lanes):
    for constant in ROUND_CONSTANTS:
        lanes = keccak_round(lanes, constant)
    return lanes


def lanes_to_bytes(lanes):
    return b"".join(lane.to_bytes(8, "little") for lane in lanes)


class Shake:
    def __init__(self, rate, data=b""):
        self.rate = rate
        self.lanes = [0] * 25
        self.pending = bytearray()
        self.output = b""
        self.squeezing = False
        self.absorb(data)

    def _absorb_block(self, block):
        for i in range(len(block) // 8):
            self.lanes[i] ^= int.from_bytes(block[8 * i:8 * i + 8], "little")
        self.lanes = keccak_f1600(self.lanes)

    def absorb(self, data):
        if self.squeezing:
            raise ValueError("absorb after squeeze")
        self.pending += data
        while len(self.pending) >= self.rate:
            self._absorb_block(self.pending[:self.rate])
            del self.pending[:self.rate]
        return self

    def _finish(self):
        # shake domain bits 1111 then pad10*1
        block = bytearray(self.pending) + bytes(self.rate - len(self.pending))
        block[len(self.pending)] ^= 0x1F
        block[-1] ^= 0x80
        self._absorb_block(block)
        self.pending = bytearray()
        self.output = lanes_to_bytes(self.lanes)[:self.rate]
        self.squeezing = True

    def squeeze(self, count):
        if not self.squeezing:
            self._finish()
        result = bytearray()
        while len(result) < count:
            if not self.output:
                self.lanes = keccak_f1600(self.lanes)
                self.output = lanes_to_bytes(self.lanes)[:self.rate]
            take = min(count - len(result), len(self.output))
            result += self.output[:take]
            self.output = self.output[take:]
        return bytes(result)

    def stream(self):
        while True:
            yield from self.squeeze(len(self.output) or self.rate)


class Shake128(Shake):
    def __init__(self, data=b""):
        super().__init__(168, data)


class Shake256(Shake):
    def __init__(self, data=b""):
        super().__init__(136, data)


def shake128(data, count):
    return Shake128(data).squeeze(count)


def shake256(data, count):
    return Shake256(data).squeeze(count)
