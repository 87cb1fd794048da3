from . import apply, events, grid, images, registers, stats
from .stats import Window

IDENTITY_MESH = images.mesh_affine(1, 1, 1, 1, 0, 0)


def check_positions():
    for sx, sy in [(0, 0), (11, 7), (100, 63), (191, 119)]:
        assert stats.position(IDENTITY_MESH, 1, 1, sx, sy) == (64 * sx, 64 * sy), (sx, sy)
    shifted = images.mesh_affine(1, 1, 1, 1, 24, -8)
    assert stats.position(shifted, 1, 1, 10, 10) == (64 * 10 + 96, 64 * 10 - 32)
    # RECIP rounds down, so a position inside a larger spacing may fall 1/64 pixel short
    spread = images.mesh_affine(2, 3, 1, 1, 0, 0)
    x, y = stats.position(spread, 2, 3, 383, 359)
    assert 0 <= 64 * 383 - x <= 1 and 0 <= 64 * 359 - y <= 1


def check_windows():
    assert stats.window([(-20, 5), (-3, 9)], 192, 120) is None
    assert stats.window([(5, -40), (9, -2)], 192, 120) is None
    edge = stats.window([(-3, -1), (10, 14)], 192, 120)
    assert (edge.xbase, edge.xlast, edge.ybase, edge.ylast) == (0, 11, 0, 15)
    far = stats.window([(185, 110), (195, 125)], 192, 120)
    assert (far.xbase, far.xlast, far.ybase, far.ylast) == (184, 191, 110, 119)
    wide = stats.window([(21, 33), (90, 95)], 192, 120)
    assert (wide.xbase, wide.xlast, wide.ybase, wide.ylast) == (16, 79, 32, 63)
    assert wide.inside(78, 62) and not wide.inside(79, 40) and not wide.inside(40, 63)
    assert not wide.inside(15, 40)

    # a 4x mesh truncates every window that reaches the frame to 8 beats by 32 rows
    scaled = stats.tiles(images.mesh_affine(1, 1, 4, 1, 40, -24), 1, 1)
    with_window = [tile.window for tile in scaled if tile.window is not None]
    assert with_window and all(w.xlast - w.xbase <= 63 and w.ylast - w.ybase <= 31 for w in with_window)
    assert any(w.xlast - w.xbase == 63 for w in with_window)
    assert any(w.ylast - w.ybase == 31 for w in with_window)


def check_bursts():
    bursts = stats.reference_rows(Window(0, 63, 0, 1), 0x1000 - 0x60, 4096)
    assert bursts[0] == (0x1000 - 0x60, 3) and bursts[1] == (0x1000, 5)
    assert all(((address & 4095) + 32 * beats) <= 4096 for address, beats in bursts)


def check_bilinear():
    frame = images.source_frame(3, 192, 120)
    assert stats.bilinear(frame, 192, 64 * 7, 64 * 9) == stats.unpack(frame[9 * 192 + 7])
    half = stats.bilinear([stats.pack((0, 0, 0)), stats.pack((1000, 500, 64))] * 2, 2, 32, 0)
    assert half == (500, 250, 32)


def check_identity_fit():
    source = images.source_frame(7, 192, 120)
    result = stats.stats_frame(IDENTITY_MESH, 1, 1, source, source)
    fitted, kept = grid.next_grid(result.moments, grid.identity(), 16, 16, 256)
    full = [fitted[cell][b] for cell in range(16) for b in range(4)]
    for coefficients in full:
        assert all(abs(m - i) <= 8 for m, i in zip(coefficients[:9], grid.IDENTITY[:9])), coefficients
        assert all(abs(o) <= 8 for o in coefficients[9:]), coefficients
    assert result.outside == 120 + 192 - 1           # last column and row have no right or lower neighbour


def check_empty_bins():
    source = images.source_frame(7, 192, 120)
    result = stats.stats_frame(IDENTITY_MESH, 1, 1, source, source)
    assert result.moments[0][3].count > 16 and result.moments[16][3].count == 0
    assert result.moments[16][0].count == 0 and result.moments[16][1].count > 0
    fitted, kept = grid.next_grid(result.moments, grid.identity(), 256, 16, 64)
    assert fitted[16][3] == list(grid.IDENTITY) and kept >= 32


def check_transform():
    frame = images.live_frame(5, 96, 16)
    identity = grid.identity()
    assert apply.frame(frame, 96, 16, identity, 256, 1) == [p & 0x3FFFFFFF for p in frame]
    gain = [[[2048, 0, 0, 0, 2048, 0, 0, 0, 2048, 160, 0, 0] for _ in range(4)] for _ in range(96)]
    assert apply.frame(frame, 96, 16, gain, 0, 1) == [p & 0x3FFFFFFF for p in frame]
    assert apply.frame(frame, 96, 16, gain, 256, 0) == [p & 0x3FFFFFFF for p in frame]
    line = apply.line_coefficients(gain, 0, 8, 256)
    assert apply.transform(line, 0, 48, (400, 600, 1023)) == (210, 300, 512)


def check_held_ramp():
    """A constant fit c with the ramp held at one half gives I + (c - I) / 2, never compounded."""
    fit = [3000, 100, -50, 0, 3500, 0, 20, 0, 4500, 64, -32, 16]
    applied = grid.identity()
    from . import solver
    for _ in range(6):
        applied = [[solver.filter_bin(fit, applied[c][b], 64) for b in range(4)] for c in range(96)]
    line = apply.line_coefficients(applied, 0, 16, 128)
    settled = applied[0][0]
    expected = [i + ((128 * (v - i) + 128) >> 8) for v, i in zip(settled, grid.IDENTITY)]
    assert line[0][0] == expected
    assert all(abs(v - (i + (c - i) / 2)) <= 300 for v, i, c in zip(line[0][0], grid.IDENTITY, fit))


def check_lines():
    assert apply.line_position(0, 16) == (0, 1, 0)
    assert apply.line_position(15, 16)[0] == 7
    assert apply.line_position(0, 8) == (0, 1, 0)
    assert apply.column_position(0, 96) == (0, 1, 0)
    assert apply.column_position(95, 96)[0] == 11
    words = apply.row_words(apply.line_coefficients(grid.identity(), 3, 16, 256), 3)
    assert words[0][:3] == [(64, 4096), (65, 4096), (66, 4096)]


def check_grid_words():
    words = grid.words(grid.identity())
    assert len(words) == 192
    assert words[0] & 0xFFFF == 4096 and (words[0] >> 192) & 0xFFFF == 4096
    assert grid.macro_words(grid.identity(), 1)[0] == 4096 | (4096 << 64)


def check_events():
    model = events.Porgy({}, {})
    model.word(0b010, 0, registers.LIVE_SIZE)
    model.word(0b010, 1, (8 << 16) | 48)
    assert model.shadow.live_width == 48 and model.active.live_width == 3840
    pixels = images.live_frame(1, 48, 8)
    for index, value in enumerate(pixels[:100]):
        model.word(int(index == 0), int(index % 48 == 47), value)
    assert model.active.live_width == 48 and model.frame.lines == 2
    model.word(0b110, 1, 0)
    model.word(1, 0, pixels[0])
    packet = model.output[-3:]
    assert packet[0][2] & 0xFFFF == 1 and (packet[1][2] >> 24) == 1 and packet[2][2] & 16
    for index, value in enumerate(pixels[1:], start=1):
        model.word(0, int(index % 48 == 47), value)
    model.word(0, 0, pixels[0])
    model.word(1, 0, pixels[0])
    assert not model.output[-1][2] & 16 and model.restart_flag and model.frame_count == 2

    # mesh completion and the swap at a frame start
    model.word(0b010, 0, 180)
    for node in range(180, 187):
        model.word(0b010, int(node == 186), registers.mesh_word(node, -node))
    assert model.mesh_complete
    model.word(0b010, 0, 3)
    model.word(0b010, 1, 0)
    assert not model.mesh_complete


def main():
    checks = [check_positions, check_windows, check_bursts, check_bilinear, check_identity_fit,
              check_empty_bins, check_transform, check_held_ramp, check_lines, check_grid_words,
              check_events]
    for check in checks:
        check()
        print(f"{check.__name__}: pass")


if __name__ == "__main__":
    main()
