"""Bit-exact reference model of the beamformer.

The model follows the plan's Function section and, for the streams, the
pairing of syncs with firings and the order of drained zones. It keeps the
registers as the ring sees them, the 16 sample windows, both zone buffers'
accumulators, the overlap values of the previous tile and the two correction
tables. Timing is not modelled: a firing is loaded and its voxel pass done in
one call, and completed zones are returned in drain order.
"""

import math

BEATS = 512
VOXELS = 1024
OVERLAP = 256
TILES = 16
SLICES = 4
CHANNELS = 4

ID_VALUE = 0x42460002


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, low, high):
    return max(low, min(high, value))


def sat32(value):
    return saturate(value, -(1 << 31), (1 << 31) - 1)


def sat16(value):
    return saturate(value, -32767, 32767)


QUARTER_WAVE = [round(2047 * math.sin(math.pi * j / 128)) for j in range(65)]
ATAN = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]


def cos_sin(phase):
    p = phase >> 4
    q = p >> 6
    i = p & 63
    t = QUARTER_WAVE
    if q == 0:
        return t[64 - i], t[i]
    if q == 1:
        return -t[i], t[64 - i]
    if q == 2:
        return -t[64 - i], -t[i]
    return t[i], -t[64 - i]


def cordic_rotate(angle):
    angle &= 0xFFFF
    q = ((angle + 0x2000) >> 14) & 3
    r = wrap_signed(angle - 16384 * q, 16)
    x, y, z = 9949, 0, r
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    if q == 0:
        return x, y
    if q == 1:
        return -y, x
    if q == 2:
        return -x, -y
    return y, -x


def cordic_vector(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return z & 0xFFFF


def split_iq(word):
    return wrap_signed(word, 16), wrap_signed(word >> 16, 16)


def pack_iq(i_value, q_value):
    return (i_value & 0xFFFF) | ((q_value & 0xFFFF) << 16)


# Channel data of a firing
#
# The bench builds the same beats from a short descriptor, so the vectors
# carry no channel data. Each lane word is drawn from a 32-bit xorshift
# generator (shifts 13, 17, 5) seeded per firing, or is a constant, and may
# then be rotated by a Q15 pair (ca, sa) with wrap to 16 bits.

KIND_RANDOM = 0
KIND_ROTATED = 1
KIND_CONSTANT = 2


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def rotate_word(word, ca, sa):
    i_value, q_value = split_iq(word)
    i_rot = (i_value * ca - q_value * sa) >> 15
    q_rot = (i_value * sa + q_value * ca) >> 15
    return pack_iq(i_rot, q_rot)


def firing_beats(kind, seed=1, constant=0, ca=32767, sa=0, beats=BEATS):
    """Return the beats of one firing, each a list of eight lane words."""
    state = seed & 0xFFFFFFFF or 1
    result = []
    for _ in range(beats):
        lanes = []
        for _ in range(8):
            if kind == KIND_CONSTANT:
                word = constant & 0xFFFFFFFF
            else:
                state = xorshift32(state)
                word = state
            if kind == KIND_ROTATED:
                word = rotate_word(word, ca, sa)
            lanes.append(word)
        result.append(lanes)
    return result


class Zone:
    def __init__(self, buffer):
        self.buffer = buffer
        self.i = [0] * VOXELS
        self.q = [0] * VOXELS
        self.tiles = []

    def words(self):
        return [((q & 0xFFFFFFFF) << 32) | (i & 0xFFFFFFFF)
                for i, q in zip(self.i, self.q)]


class Beamformer:
    """Register state and datapath of bf_top, one call per firing."""

    def __init__(self):
        self.reset()

    # Reset and registers

    def reset(self):
        self.ctrl = 1
        self.status_sticky = 0
        self.vsrc = 0
        self.origin_xy = 0
        self.origin_z = 0
        self.step = 0
        self.tile_origin = [0] * TILES
        self.elem = [[0] * CHANNELS for _ in range(SLICES)]
        self.apod = [0] * SLICES
        self.window = [0] * SLICES
        self.fdemod = [0] * SLICES
        self.overlap = 0
        self.corr = [0] * TILES
        self.next = [0] * TILES
        self.next_written = [False] * TILES
        self.old_corr = [0] * TILES
        self.windows = [[[0] * 256 for _ in range(CHANNELS)]
                        for _ in range(SLICES)]
        self.zone = None
        self.next_buffer = 0
        self.zone_index = 0
        self.prev_overlap = None
        self.residual = 0
        self.resync = True
        self.queue = []
        self.clear_discards()

    def write(self, addr, data):
        region = (addr >> 12) & 3
        offset = addr & 0xFF
        data &= 0xFFFFFFFF
        if region == 0 and (addr >> 8) & 0xF == 0:
            self._write_top(offset, data)
        elif region == 1:
            if (addr >> 10) & 1:
                targets = range(SLICES)
            else:
                targets = [(addr >> 8) & 3]
            for s in targets:
                self._write_slice(s, offset, data)
        elif region == 2 and (addr >> 8) & 0xF == 0:
            self._write_stitch(offset, data)

    def _write_top(self, offset, data):
        if offset == 0x01:
            if data & 1 and not self.ctrl:
                self.resync = True
                self.clear_discards()
            self.ctrl = data & 1
        elif offset == 0x02:
            self.status_sticky &= ~(data & 0x700)
        elif offset == 0x03:
            self.vsrc = data & 0x3FFF
        elif offset == 0x04:
            self.origin_xy = data & 0x3FFF3FFF
        elif offset == 0x05:
            self.origin_z = data & 0x3FFF
        elif offset == 0x06:
            self.step = data & 0xFFFFFF
        elif 0x10 <= offset < 0x20:
            self.tile_origin[offset - 0x10] = data & 0x3FFF3FFF

    def _write_slice(self, s, offset, data):
        if offset < 4:
            self.elem[s][offset] = data & 0x3FFF3FFF
        elif offset == 0x04:
            self.apod[s] = data
        elif offset == 0x05:
            self.window[s] = data & 0x00FF0FFF
        elif offset == 0x06:
            self.fdemod[s] = data & 0xFFFF

    def _write_stitch(self, offset, data):
        if offset < 8:
            for half in range(2):
                tile = 2 * offset + half
                value = (data >> (16 * half)) & 0xFFFF
                self.corr[tile] = value
                self.next[tile] = value
                self.old_corr[tile] = value
        elif offset == 0x08:
            self.overlap = data & 0x000703FF

    def read(self, addr):
        """Register value, or None where the specification leaves it open."""
        region = (addr >> 12) & 3
        offset = addr & 0xFF
        if region == 0 and (addr >> 8) & 0xF == 0:
            table = {0x00: ID_VALUE, 0x01: self.ctrl, 0x03: self.vsrc,
                     0x04: self.origin_xy, 0x05: self.origin_z,
                     0x06: self.step}
            if offset == 0x02:
                return None
            if 0x10 <= offset < 0x20:
                return self.tile_origin[offset - 0x10]
            return table.get(offset, 0)
        if region == 1:
            s = 0 if (addr >> 10) & 1 else (addr >> 8) & 3
            if offset < 4:
                return self.elem[s][offset]
            return {0x04: self.apod[s], 0x05: self.window[s],
                    0x06: self.fdemod[s]}.get(offset, 0)
        if region == 2 and (addr >> 8) & 0xF == 0:
            if offset < 8:
                return self.corr[2 * offset] | (self.corr[2 * offset + 1] << 16)
            if offset == 0x08:
                return self.overlap
            if offset == 0x09:
                return None
            if 0x10 <= offset < 0x18:
                k = offset - 0x10
                low = self.next_value(2 * k)
                high = self.next_value(2 * k + 1)
                if low is None or high is None:
                    return None
                return low | (high << 16)
            return 0
        return 0

    def next_value(self, tile):
        # The swap leaves NEXT equal to the new CORR, so an entry not written
        # since then reads the active value.
        return self.next[tile]

    # Geometry fields

    def _fields(self):
        origin_x = wrap_signed(self.origin_xy, 14)
        origin_y = wrap_signed(self.origin_xy >> 16, 14)
        step_x = self.step & 0xFF
        step_y = (self.step >> 8) & 0xFF
        step_z = (self.step >> 16) & 0xFF
        return origin_x, origin_y, step_x, step_y, step_z

    # Stream behaviour

    def sync_drop(self):
        """A sync that found the queue full."""
        self.status_sticky |= 0x200

    def clear_discards(self):
        """Forget the firings discarded under the head of the queue."""
        self.discarded = set()

    def pop_head(self):
        self.queue.pop(0)
        self.clear_discards()

    def sync(self, seq, tile, first, last, newacq):
        self.queue.append(dict(seq=seq & 15, tile=tile, first=first,
                               last=last, newacq=newacq))
        # A sync that joins behind a new-acquisition head with the number of
        # a firing already discarded under that head shows that the head's
        # own firing was lost, so the head is dropped.
        if (self.resync and len(self.queue) == 2 and self.queue[0]['newacq']
                and self.queue[1]['seq'] in self.discarded):
            self.pop_head()

    def firing(self, seq, beats):
        """Offer one firing on the channel stream.

        Returns the zones that this firing completed (a list of Zone), or
        None when the firing was discarded.
        """
        seq &= 15
        while True:
            if self.resync:
                while self.queue and not self.queue[0]['newacq']:
                    self.pop_head()
            if not self.queue:
                raise ValueError('firing offered with no sync queued')
            head = self.queue[0]
            if head['seq'] == seq:
                break
            if self.resync:
                # A firing numbered as the sync behind the head shows that
                # the head's own firing was lost, so the head is dropped and
                # the firing judged again.
                behind = len(self.queue) > 1
                if behind and self.queue[1]['seq'] == seq:
                    self.pop_head()
                    continue
                self.discarded.add(seq)
                return None
            # The mismatched sync is dropped and the same firing is judged
            # again under the resync rules.
            self.pop_head()
            self.resync = True
            self.status_sticky |= 0x100
        self.pop_head()
        self.resync = False
        return self.load(head['tile'], head['first'], head['last'],
                         head['newacq'], beats)

    # Load and voxel pass

    def load(self, tile, first, last, newacq, beats):
        if newacq:
            for t in range(TILES):
                if not self.next_written[t]:
                    self.next[t] = self.corr[t]
            self.old_corr = list(self.corr)
            self.corr = list(self.next)
            self.next_written = [False] * TILES
            self.zone_index = 0
            first = True

        for b, lanes in enumerate(beats[:BEATS]):
            n = b >> 1
            h = b & 1
            for lane in range(8):
                channel = 8 * h + lane
                self.windows[channel >> 2][channel & 3][n] = lanes[lane]
        if len(beats) != BEATS:
            self.status_sticky |= 0x400

        if first:
            self.zone = Zone(self.next_buffer)
            self.next_buffer ^= 1
            self.prev_overlap = None
            self.residual = 0
        zone = self.zone
        zone.tiles.append(tile)
        self._voxel_pass(tile, zone, first)

        done = []
        if last:
            done.append(zone)
            self.zone = None
            self.prev_overlap = None
            self.zone_index = (self.zone_index + 1) & 15
        return done

    def voxel_geometry(self, tile, v):
        origin_x, origin_y, step_x, step_y, step_z = self._fields()
        ix, iy, iz = v & 7, (v >> 3) & 7, v >> 6
        big_x = wrap_signed(origin_x + ix * step_x, 14)
        big_y = wrap_signed(origin_y + iy * step_y, 14)
        big_z = wrap_unsigned(self.origin_z
                              + (16 * self.zone_index + iz) * step_z, 14)
        tile_x = wrap_signed(self.tile_origin[tile], 14)
        tile_y = wrap_signed(self.tile_origin[tile] >> 16, 14)
        x = wrap_signed(big_x - tile_x, 14)
        y = wrap_signed(big_y - tile_y, 14)
        z = big_z
        tx = wrap_unsigned(math.isqrt(x * x + y * y + (z + self.vsrc) ** 2)
                           - self.vsrc, 16)
        return x, y, z, tx

    def channel(self, s, c, x, y, z, tx):
        ex = wrap_signed(self.elem[s][c], 14)
        ey = wrap_signed(self.elem[s][c] >> 16, 14)
        win_start = self.window[s] & 0xFFF
        aperture = (self.window[s] >> 16) & 0xFF
        apod = (self.apod[s] >> (8 * c)) & 0xFF
        fdemod = self.fdemod[s]

        dx, dy, dz = x - ex, y - ey, z
        rx = math.isqrt(dx * dx + dy * dy + dz * dz)
        total = tx + rx
        rel = total - 16 * win_start
        inwin = 0 <= rel < 4096
        addr = (rel >> 4) & 0xFF
        phase = ((total * fdemod) >> 8) & 0xFFF
        is_open = aperture == 0 or (dx * dx + dy * dy) * aperture <= dz * dz * 4
        if not (inwin and is_open):
            return 0, 0

        i_value, q_value = split_iq(self.windows[s][c][addr])
        cos_value, sin_value = cos_sin(phase)
        wi = (i_value * apod) >> 8
        wq = (q_value * apod) >> 8
        ri = (wi * cos_value - wq * sin_value) >> 11
        rq = (wi * sin_value + wq * cos_value) >> 11
        return ri, rq

    def partial_sums(self, tile, v):
        x, y, z, tx = self.voxel_geometry(tile, v)
        sums = []
        for s in range(SLICES):
            si = sq = 0
            for c in range(CHANNELS):
                ri, rq = self.channel(s, c, x, y, z, tx)
                si += ri
                sq += rq
            sums.append((si, sq))
        return sums

    def _voxel_pass(self, tile, zone, first):
        cc, cs = cordic_rotate(self.corr[tile])
        ovl_base = self.overlap & 0x3FF
        shift = (self.overlap >> 16) & 7
        reference = self.prev_overlap is None
        current = [None] * OVERLAP
        cr = ci = 0

        for v in range(VOXELS):
            sums = self.partial_sums(tile, v)
            si = sum(p[0] for p in sums)
            sq = sum(p[1] for p in sums)
            ri = (si * cc - sq * cs) >> 14
            rq = (si * cs + sq * cc) >> 14
            if first:
                zone.i[v] = sat32(ri)
                zone.q[v] = sat32(rq)
            else:
                zone.i[v] = sat32(zone.i[v] + ri)
                zone.q[v] = sat32(zone.q[v] + rq)

            o = v - ovl_base
            if 0 <= o < OVERLAP:
                cur_i = sat16((ri + 16) >> 5)
                cur_q = sat16((rq + 16) >> 5)
                current[o] = (cur_i, cur_q)
                if not reference:
                    prev_i, prev_q = self.prev_overlap[o]
                    cr = wrap_signed(cr + cur_i * prev_i + cur_q * prev_q, 40)
                    ci = wrap_signed(ci + cur_q * prev_i - cur_i * prev_q, 40)

        if reference:
            self.residual = 0
            theta = None
        else:
            # Zero sums keep the previous residual, because cordic_vector(0, 0)
            # returns the sum of the ATAN table (18,182, about 100 degrees).
            theta = 0 if cr == 0 and ci == 0 else cordic_vector(cr, ci)
            self.residual = (self.residual + theta) & 0xFFFF
        self.prev_overlap = current
        self.next[tile] = (self.corr[tile]
                           - (wrap_signed(self.residual, 16) >> shift)) & 0xFFFF
        self.next_written[tile] = True
        self.last_tile = dict(tile=tile, cr=cr, ci=ci, theta=theta,
                              residual=self.residual, corr=self.corr[tile],
                              next=self.next[tile])

    # Views for the bench

    def tables(self):
        """CORR and NEXT (None where open) as 16 entries each."""
        return list(self.corr), [self.next_value(t) for t in range(TILES)]

    def window_contents(self, s, c):
        return list(self.windows[s][c])
