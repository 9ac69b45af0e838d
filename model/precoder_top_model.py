from precoder_model import Partition, beats_to_vector, frame_is_good_weight

# REGISTER MAP

CTRL = 0x000
SLOT_CYCLES = 0x004
WINDOW_SLOTS = 0x008
COV_SHIFT = 0x00C
LANCZOS_STEPS = 0x010
BREAKDOWN_LEVEL = 0x014
NULL_LEVEL = 0x018
ERR_WGT_FRAMES = 0x020
ERR_SNP_FRAMES = 0x024
SLOT_COUNT = 0x028
WINDOW_COUNT = 0x02C
PART_STATUS = 0x040
ID = 0x0FC

ID_VALUE = 0x50524301
PARTITIONS = 8

WRITABLE = {
    CTRL: (0x1, 0x0),
    SLOT_CYCLES: (0xFFFFFF, 400000),
    WINDOW_SLOTS: (0xFF, 1),
    COV_SHIFT: (0x1F, 8),
    LANCZOS_STEPS: (0xF, 8),
    BREAKDOWN_LEVEL: (0xFFFF, 0x0010),
    NULL_LEVEL: (0xFFFF, 0x0800),
}


class Framer:
    """Port framing by tlast: frames of the wrong length are dropped whole."""

    def __init__(self, weight):
        self.weight = weight
        self.current = []
        self.expected = 0
        self.discard = False

    def beat(self, data, user, last):
        """Return None, or (beats, good) when a frame ends."""
        if self.discard:
            if last:
                self.discard = False
            return None
        if not self.current:
            self.expected = 8 * (((user >> 5) & 7) + 1) if self.weight else 8
        self.current.append((data, user, last))
        if last:
            frame = self.current
            self.current = []
            return frame, len(frame) == self.expected
        if len(self.current) == self.expected:
            frame = self.current
            self.current = []
            self.discard = True
            return frame, False
        return None


class OutputFrame:
    def __init__(self, beats, prg):
        self.alternatives = [beats]
        self.prg = prg
        self.pending = False


class PrecoderTop:
    def __init__(self):
        self.outputs = []
        self.reset_core()

    # RESETS

    def reset_core(self):
        self.registers = {address: default for address, (_, default) in WRITABLE.items()}
        self.err_wgt = 0
        self.err_snp = 0
        self.slot_count = 0
        self.window_count = 0
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.wgt_framer = Framer(True)
        self.snp_framer = Framer(False)
        self.pending = []
        self.configure()

    # REGISTERS

    def configure(self):
        for partition in self.partitions:
            partition.cov_shift = self.registers[COV_SHIFT]
            partition.lanczos_steps = self.registers[LANCZOS_STEPS]
            partition.breakdown_level = self.registers[BREAKDOWN_LEVEL]
            partition.null_level = self.registers[NULL_LEVEL]

    def write(self, address, value):
        if address in WRITABLE:
            mask, _ = WRITABLE[address]
            self.registers[address] = value & mask
            self.configure()
        elif address == ERR_WGT_FRAMES:
            self.err_wgt = 0
        elif address == ERR_SNP_FRAMES:
            self.err_snp = 0

    def read(self, address):
        if address in WRITABLE:
            return self.registers[address]
        if address == ERR_WGT_FRAMES:
            return self.err_wgt
        if address == ERR_SNP_FRAMES:
            return self.err_snp
        if address == SLOT_COUNT:
            return self.slot_count
        if address == WINDOW_COUNT:
            return self.window_count
        if PART_STATUS <= address < PART_STATUS + 4 * PARTITIONS:
            return self.part_status((address - PART_STATUS) >> 2)
        if address == ID:
            return ID_VALUE
        return 0

    def part_status(self, index):
        partition = self.partitions[index]
        vectors = len(partition.basis)
        return (vectors & 0xF) | ((partition.kept & 0xF) << 4) | ((partition.last_snapshots & 0xFFFF) << 16)

    # SEQUENCER

    def enable(self):
        self.registers[CTRL] = 1
        self.slot_count = 1
        self.window_count = 0

    def slot_boundary(self, window_end):
        """A slot boundary while enabled; window_end when it completes a window."""
        self.slot_count += 1
        if window_end:
            self.window_end()

    def window_end(self):
        self.window_count += 1
        for index, partition in enumerate(self.partitions):
            partition.window_end()
            still = []
            for frame in self.pending:
                if frame.prg // 4 == index:
                    frame.alternatives.append(self.projection(frame.source, frame.prg))
                    frame.pending = False
                else:
                    still.append(frame)
            self.pending = still

    # STREAMS

    def projection(self, beats, prg):
        layers = ((beats[0][1] >> 5) & 7) + 1
        data = [word for word, _, _ in beats]
        projected = self.partitions[prg // 4].project_frame(data, layers)
        user = beats[0][1]
        return [(word, user, index == len(projected) - 1) for index, word in enumerate(projected)]

    def weight_beat(self, data, user, last, either=False):
        """Feed one accepted weight beat. either: the frame may also take the next window's subspace."""
        result = self.wgt_framer.beat(data, user, last)
        if result is None:
            return
        beats, good = result
        if not good:
            self.err_wgt = min(self.err_wgt + 1, 0xFFFF)
            return
        assert frame_is_good_weight(beats)
        prg = beats[0][1] & 0x1F
        frame = OutputFrame(self.projection(beats, prg), prg)
        if either:
            frame.source = beats
            frame.pending = True
            self.pending.append(frame)
        self.outputs.append(frame)

    def snapshot_beat(self, data, user, last):
        result = self.snp_framer.beat(data, user, last)
        if result is None:
            return
        beats, good = result
        if not good:
            self.err_snp = min(self.err_snp + 1, 0xFFFF)
            return
        target = beats[0][1] & 0x7
        self.partitions[target].snapshot(beats_to_vector([word for word, _, _ in beats]))
