#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import ranging_model as model  # noqa: E402

KIND_OURS = 0
KIND_OTHER = 1
KIND_IDLE = 2

REGISTER_ADDRESSES = [0x008, 0x00C] + list(range(0x010, 0x024, 4)) + list(range(0x040, 0x080, 4))


def pack(kind, write=0, size=2, addr=0, wdata=0, error=0, check=0, rdata=0, wait=0):
    word = kind << 124
    word |= write << 120
    word |= size << 116
    word |= addr << 104
    word |= wdata << 72
    word |= error << 68
    word |= check << 64
    word |= rdata << 32
    word |= wait
    return '%032x' % word


def mapped_config(address):
    if address in (0x008, 0x00C, 0x020):
        return True
    if 0x010 <= address < 0x020:
        return True
    if 0x040 <= address < 0x080:
        return ((address - 0x040) >> 4) != (((address - 0x040) >> 2) & 3)
    return False


def read_value(regs, address):
    if address == 0x008:
        return regs.mask
    if address == 0x00C:
        return regs.threshold
    if 0x010 <= address < 0x020:
        return regs.window[(address - 0x010) >> 2]
    if address == 0x020:
        return regs.paths
    if 0x040 <= address < 0x080:
        station = (address - 0x040) >> 4
        other = ((address - 0x040) >> 2) & 3
        if station != other:
            return regs.coupling[station][other]
    return 0


def cfg_vector(regs):
    vector = regs.mask & 0xF
    vector |= (regs.threshold & 0xFFFFFFFF) << 4
    for station in range(4):
        vector |= (regs.window[station] & 0x3FF) << (36 + 10 * station)
    for station in range(4):
        for other in range(4):
            if station == other:
                continue
            entry = 3 * station + (other if other < station else other - 1)
            vector |= (regs.coupling[station][other] & 0xFFFFFFFF) << (76 + 32 * entry)
    vector |= (regs.paths & 3) << 460
    return vector


def random_address(rng):
    choice = rng.random()
    if choice < 0.6:
        return rng.choice(REGISTER_ADDRESSES)
    if choice < 0.8:
        return rng.randrange(0, 0x1000, 4)
    return rng.randrange(0, 0x1000)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--count', type=int, default=1500)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    regs = model.RegisterFile()
    lines = []

    # PATHS comes out of reset at 3
    lines.append(pack(KIND_OURS, addr=0x020, check=1, rdata=read_value(regs, 0x020)))

    # Fill every register first so that later reads see non-zero values
    for address in REGISTER_ADDRESSES:
        data = rng.getrandbits(32)
        regs.write(address, data)
        lines.append(pack(KIND_OURS, write=1, addr=address, wdata=data))

    for _ in range(args.count):
        kind = rng.random()
        if kind < 0.08:
            lines.append(pack(KIND_IDLE))
            continue
        if kind < 0.16:
            lines.append(pack(KIND_OTHER, wait=rng.randrange(0, 4)))
            continue
        address = random_address(rng)
        if address in (0x000, 0x004):
            address = 0x008
        size = 2 if rng.random() < 0.85 else rng.choice([0, 1, 3, 4, 5, 6, 7])
        error = int(size != 2 or (address & 3) != 0)
        if rng.random() < 0.5:
            data = rng.getrandbits(32)
            if not error and mapped_config(address):
                regs.write(address, data)
            lines.append(pack(KIND_OURS, write=1, size=size, addr=address, wdata=data, error=error))
        else:
            value = 0 if error else read_value(regs, address)
            lines.append(pack(KIND_OURS, size=size, addr=address, error=error, check=1 - error,
                              rdata=value))

    # A CONTROL write of 0 never starts a round
    lines.append(pack(KIND_OURS, write=1, addr=0x000, wdata=0xFFFFFFFE))
    lines.append(pack(KIND_OURS, addr=0x000, check=1, rdata=0))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'transfers.hex'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(os.path.join(args.out, 'transfer_count.hex'), 'w') as handle:
        handle.write('%08x\n' % len(lines))
    with open(os.path.join(args.out, 'expected_cfg.hex'), 'w') as handle:
        handle.write('%0116x\n' % cfg_vector(regs))


if __name__ == '__main__':
    main()
