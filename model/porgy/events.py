from dataclasses import dataclass

from . import grid, registers, stats

PIXEL = 0
CONFIGURATION = 1
STATUS = 2
RESERVED = 3


@dataclass
class StatsFrame:
    fields: registers.Fields
    mesh: list                      # 187 (x, y) nodes, None where the memory holds no known value
    done: bool = False
    fabric_error: bool = False
    kept: int = 0
    outside: int = 0


@dataclass
class Frame:
    fields: registers.Fields
    grid_count: int
    grid: list
    pixels: int = 0
    lines: int = 0
    truncated: bool = False


@dataclass
class Status:
    frames: int
    grid_count: int
    outside: int
    kept: int
    dropped: int
    fabric_error: bool
    abandoned: bool
    running: bool
    mesh_valid: bool
    restart: bool
    mbist_done: bool = False
    mbist_pass: bool = False
    mbist_fail_groups: int = 0

    def words(self):
        word0 = (min(self.grid_count, 0xFFFF) << 16) | min(self.frames, 0xFFFF)
        word1 = (min(self.dropped, 255) << 24) | (min(self.kept, 255) << 16) | min(self.outside, 0xFFFF)
        word2 = (int(self.fabric_error) | int(self.abandoned) << 1 | int(self.running) << 2
                 | int(self.mesh_valid) << 3 | int(self.restart) << 4 | int(self.mbist_done) << 5
                 | int(self.mbist_pass) << 6 | self.mbist_fail_groups << 8)
        return [word0, word1, word2]


class Porgy:
    """Frame events and packets of the interface, one accepted source word at a time.

    The model has no clock. A stats frame finishes when finish_stats() is called, which stands for
    the solver's last write, and the outside and kept counts of a stats frame are reported in the
    status packet of the frame end that closes it (the block spreads them over the packets sent
    while it runs, so only their sum is comparable).
    """

    def __init__(self, source_frames, reference_frames):
        self.source_frames = source_frames          # base address -> W x H pixel words
        self.reference_frames = reference_frames
        self.mesh_memory = [[None] * registers.MESH_NODES, [None] * registers.MESH_NODES]
        self.output = []                            # (tuser, tlast, data) on cor
        self.frames = []
        self.stats_frames = []
        self.grids = []                             # applied grids since the last restart, grid 0 first
        self.restarts = 0
        self.reset()

    # RESET AND RESTART

    def reset(self):
        self.shadow = registers.Fields()
        self.active = registers.Fields()
        self.address = None
        self.dropped = 0
        self.restart_flag = False
        self.fabric_flag = False
        self.abandoned_flag = False
        self.mbist_pending = False
        self.restart()

    def restart(self):
        self.restarts += 1
        self.grid_count = 0
        self.applied = grid.identity()
        self.grids = [self.applied]
        self.frame_count = 0
        self.mesh_current = 0
        self.mesh_valid = False
        self.mesh_complete = False
        self.stats = None
        self.frame = None
        self.outside = 0
        self.kept = 0

    # SOURCE WORDS

    def word(self, tuser, tlast, data):
        kind = (tuser >> 1) & 3
        if kind == CONFIGURATION:
            self.configuration(tlast, data)
        elif kind in (STATUS, RESERVED):
            if tlast:
                self.dropped += 1
        else:
            self.pixel(tuser & 1, tlast, data)

    def configuration(self, tlast, data):
        if self.address is None:
            self.address = data & 0xFFFF
        else:
            self.write(self.address, data)
            self.address = (self.address + 1) & 0xFFFF
        if tlast:
            self.address = None

    def write(self, address, data):
        if address <= registers.MESH_LAST:
            self.mesh_memory[1 - self.mesh_current][address] = registers.mesh_node(data)
            self.mesh_complete = address == registers.MESH_LAST
        elif address == registers.COMMAND:
            if data & 1:
                self.mbist_pending = True
                if self.frame is None:
                    self.memory_test()
        else:
            self.shadow = registers.write(self.shadow, address, data)

    def pixel(self, first, tlast, data):
        if first:
            if self.frame is not None:
                self.frame.truncated = True
                self.restart_flag = True
                self.frame_end()
            self.frame_start()
        elif self.frame is None:
            self.restart_flag = True
            return
        self.frame.pixels += 1
        if tlast:
            self.frame.lines += 1
            if self.frame.lines == self.active.live_height:
                self.frame_end()

    # FRAME EVENTS

    def frame_start(self):
        self.active = self.shadow
        if self.stats is None and self.active.stats_enable:
            if self.mesh_complete:
                self.mesh_current = 1 - self.mesh_current
                self.mesh_complete = False
                self.mesh_valid = True
            if self.mesh_valid:
                self.stats = StatsFrame(self.active, list(self.mesh_memory[self.mesh_current]))
                self.stats_frames.append(self.stats)
        self.frame = Frame(self.active, self.grid_count, self.applied)
        self.frames.append(self.frame)

    def finish_stats(self, fabric_error=False):
        """The running stats frame's solver has written its last grid word."""
        self.stats.done = True
        self.stats.fabric_error = fabric_error

    def frame_end(self):
        if self.stats is not None and self.stats.done:
            grid_next, kept, outside = self.stats_grid(self.stats)
            self.stats.kept = kept
            self.stats.outside = outside
            self.kept += kept
            self.outside += outside
            if self.stats.fabric_error:
                self.fabric_flag = True
            else:
                self.applied = grid_next
                self.grid_count += 1
                self.grids.append(grid_next)
            self.stats = None
        self.frame_count += 1
        self.frame = None
        self.send_status(self.status())
        if self.mbist_pending:
            self.memory_test()

    def stats_grid(self, stats_frame):
        """Next grid, kept bins and outside samples of a stats frame against the applied grid."""
        fields = stats_frame.fields
        if any(node is None for node in stats_frame.mesh):
            raise ValueError("stats frame uses a mesh that was not loaded since the last memory test")
        source = self.source_frames[fields.src_base]
        reference = self.reference_frames[fields.ref_base]
        result = stats.stats_frame(stats_frame.mesh, fields.tiles_x, fields.tiles_y, source, reference)
        grid_next, kept = grid.next_grid(result.moments, self.applied, fields.lam, fields.min_count,
                                         fields.filter_weight)
        return grid_next, kept, result.outside

    # STATUS PACKETS

    def status(self, **mbist):
        result = Status(self.frame_count, self.grid_count, self.outside, self.kept, self.dropped,
                        self.fabric_flag, self.abandoned_flag, self.stats is not None, self.mesh_valid,
                        self.restart_flag, **mbist)
        self.outside = 0
        self.kept = 0
        self.dropped = 0
        self.fabric_flag = False
        self.abandoned_flag = False
        self.restart_flag = False
        return result

    def send_status(self, status):
        words = status.words()
        for index, data in enumerate(words):
            self.output.append((0b100, int(index == 2), data))

    def memory_test(self, fail_groups=0):
        self.mbist_pending = False
        if self.stats is not None:
            self.abandoned_flag = True
            self.stats = None
        self.send_status(self.status(mbist_done=True, mbist_pass=fail_groups == 0,
                                     mbist_fail_groups=fail_groups))
        self.mesh_memory = [[None] * registers.MESH_NODES, [None] * registers.MESH_NODES]
        self.restart()
