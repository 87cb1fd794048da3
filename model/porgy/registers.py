from dataclasses import dataclass, replace

MESH_NODES = 187
MESH_LAST = MESH_NODES - 1

LIVE_SIZE = 0x100
STATS_TILES = 0x101
SRC_BASE_LO = 0x102
SRC_BASE_HI = 0x103
REF_BASE_LO = 0x104
REF_BASE_HI = 0x105
STRIDE = 0x106
FIT = 0x107
FILTER = 0x108
RAMP = 0x109
CONTROL = 0x10A
COMMAND = 0x10B


@dataclass(frozen=True)
class Fields:
    live_width: int = 3840
    live_height: int = 2160
    tiles_x: int = 10
    tiles_y: int = 9
    src_base: int = 0
    ref_base: int = 0
    src_stride: int = 7680
    ref_stride: int = 7680
    lam: int = 256
    min_count: int = 16
    filter_weight: int = 64
    ramp: int = 256
    stats_enable: int = 1
    apply_enable: int = 1

    @property
    def stats_width(self):
        return 192 * self.tiles_x

    @property
    def stats_height(self):
        return 120 * self.tiles_y


def write(fields, address, data):
    """Fields after a register write; a mesh address, COMMAND or an unlisted one leaves them as they are."""
    data &= 0xFFFFFFFF
    if address == LIVE_SIZE:
        return replace(fields, live_width=data & 0x1FFF, live_height=(data >> 16) & 0xFFF)
    if address == STATS_TILES:
        return replace(fields, tiles_x=data & 0xF, tiles_y=(data >> 8) & 0xF)
    if address == SRC_BASE_LO:
        return replace(fields, src_base=(fields.src_base & ~0xFFFFFFFF) | (data & ~31))
    if address == SRC_BASE_HI:
        return replace(fields, src_base=(fields.src_base & 0xFFFFFFFF) | ((data & 0xFF) << 32))
    if address == REF_BASE_LO:
        return replace(fields, ref_base=(fields.ref_base & ~0xFFFFFFFF) | (data & ~31))
    if address == REF_BASE_HI:
        return replace(fields, ref_base=(fields.ref_base & 0xFFFFFFFF) | ((data & 0xFF) << 32))
    if address == STRIDE:
        return replace(fields, src_stride=data & 0xFFE0, ref_stride=(data >> 16) & 0xFFE0)
    if address == FIT:
        return replace(fields, lam=data & 0xFFFF, min_count=(data >> 16) & 0xFFFF)
    if address == FILTER:
        return replace(fields, filter_weight=data & 0x1FF)
    if address == RAMP:
        return replace(fields, ramp=data & 0x1FF)
    if address == CONTROL:
        return replace(fields, stats_enable=data & 1, apply_enable=(data >> 1) & 1)
    return fields


def mesh_word(x, y):
    return ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def mesh_node(word):
    return signed16(word), signed16(word >> 16)
