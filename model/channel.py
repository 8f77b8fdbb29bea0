import random

# Response taps for bits n+1 down to n-5, in units of the PR step.
PR_RESPONSE = (0.0, 1.0, 2.0, 2.0, 2.0, 1.0, 0.0)


def run_length_bits(generator, count, shortest=2, longest=8, ratio=0.55):
    """NRZ bits of a d=1 code: every run is between shortest and longest bits long."""
    lengths = list(range(shortest, longest + 1))
    weights = [ratio ** (length - shortest) for length in lengths]
    total = sum(weights)
    bits = []
    value = generator.random() < 0.5
    while len(bits) < count:
        draw = generator.random() * total
        for length, weight in zip(lengths, weights):
            draw -= weight
            if draw < 0:
                break
        bits.extend([int(value)] * length)
        value = not value
    return bits[:count]


def gaussian(generator):
    # Irwin-Hall sum, so that only correctly rounded additions are involved.
    return sum(generator.random() for _ in range(12)) - 6.0


def quantize(value):
    level = int(value + 0.5) if value >= 0 else -int(-value + 0.5)
    return max(-128, min(127, level))


def long_run_before(bits, position, length):
    """True when bit position starts a new run after at least length equal bits."""
    if position < length:
        return False
    previous = bits[position - 1]
    if bits[position] == previous:
        return False
    return all(bits[position - 1 - back] == previous for back in range(length))


class Channel:
    def __init__(self, seed, scale=12.0, response=PR_RESPONSE, dc=0.0, quadratic=0.0, noise=1.0,
                 asymmetry=None):
        self.generator = random.Random(seed)
        self.scale = scale
        self.response = response
        self.dc = dc
        self.quadratic = quadratic
        self.noise = noise
        self.asymmetry = asymmetry

    def bits(self, count):
        return run_length_bits(self.generator, count)

    def samples(self, bits, first, last):
        """ADC samples for lines first..last-1; line n carries bits n+1 down to n-5."""
        values = []
        for line in range(first, last):
            linear = 0.0
            for delay, tap in zip(range(-1, 6), self.response):
                if tap and 0 <= line - delay < len(bits):
                    linear += tap * (2 * bits[line - delay] - 1)
            linear *= self.scale
            value = linear + self.quadratic * linear * linear + self.dc
            if self.asymmetry:
                value += self.asymmetry(bits, line)
            value += self.noise * gaussian(self.generator)
            values.append(quantize(value))
        return values
