"""Reference model of the road matcher, at the level of accepted beats.

The model takes the hit and track beats that the block accepts, in order, and
the configuration that each event runs with. It gives the events' pairing
outcomes, the 16 candidate words of every paired event and the counter values.
"""

from dataclasses import dataclass, field

TILES = 8
TRACK_SLOTS = 7
MAX_TRACKS = TILES * TRACK_SLOTS
SECTORS = 12
LANES = 4
STATIONS = 4
CELLS_PER_SECTOR = 96
WHEEL_CELLS = SECTORS * CELLS_PER_SECTOR
ORBIT_BINS = 3564 * 32
MAX_DRIFT_BINS = 512
MAX_HALF_WIDTH = 575
SECTOR_HITS = 64
CANDIDATES = 16
EMPTY_COUNT = 63
COUNTER_MAX = 65535

# Register addresses
REG_BEND = 0x00
REG_WIDTH0 = 0x04
REG_WIDTH1 = 0x08
REG_TOFF = 0x0C
REG_TWIDTH = 0x10
REG_SMASK = 0x14
REG_STATUS = 0x20
REG_SECTOR_ENABLE = 0x00
REG_COUNTERS = 0x40
REG_APPLY = 0x80
REG_SNAPSHOT = 0x81

COUNTER_NAMES = (
    "HITS_DROPPED",
    "TRACKS_DROPPED",
    "HIT_EVENTS_DROPPED",
    "TRACK_EVENTS_DROPPED",
    "BX_MISMATCHES",
    "EVENTS_DONE",
)

# Record kinds
PAIRED = 1
HIT_DROPPED = 2
TRACK_DROPPED = 3


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# Numbers at most this far apart decide a pairing by themselves
NEAR = 8

# Streams, as the older argument of pair_events names them
HIT_STREAM = "hit"
TRACK_STREAM = "track"


def distance(a, b):
    """How far event number a is ahead of b, modulo 256, 0 to 255."""
    return (a - b) % 256


# Configuration

@dataclass
class Config:
    """Register values of all nine ring nodes, as the core uses them."""

    bend: list = field(default_factory=lambda: [[0] * STATIONS for _ in range(TILES)])
    width0: list = field(default_factory=lambda: [[8] * STATIONS for _ in range(TILES)])
    width1: list = field(default_factory=lambda: [[0] * STATIONS for _ in range(TILES)])
    toff: list = field(default_factory=lambda: [[0] * STATIONS for _ in range(TILES)])
    twidth: list = field(default_factory=lambda: [[512] * STATIONS for _ in range(TILES)])
    smask: list = field(default_factory=lambda: [[0xFFF] * STATIONS for _ in range(TILES)])
    sector_enable: int = 0xFFF

    def copy(self):
        other = Config()
        for name in ("bend", "width0", "width1", "toff", "twidth", "smask"):
            setattr(other, name, [list(row) for row in getattr(self, name)])
        other.sector_enable = self.sector_enable
        return other

    def node_registers(self, node):
        """Writable registers of one node as {address: value}."""
        if node == 0:
            return {REG_SECTOR_ENABLE: self.sector_enable}
        tile = node - 1
        registers = {}
        for station in range(STATIONS):
            registers[REG_BEND + station] = self.bend[tile][station]
            registers[REG_WIDTH0 + station] = self.width0[tile][station]
            registers[REG_WIDTH1 + station] = self.width1[tile][station]
            registers[REG_TOFF + station] = self.toff[tile][station]
            registers[REG_TWIDTH + station] = self.twidth[tile][station]
            registers[REG_SMASK + station] = self.smask[tile][station]
        return registers

    def register_image(self):
        """288 words: node n, address a (a < 32) at 32 n + a, unused ones 0."""
        image = [0] * (9 * 32)
        for node in range(9):
            for address, value in self.node_registers(node).items():
                image[32 * node + address] = value
        return image


# Hit stream

@dataclass
class Hit:
    sector: int
    station: int
    layer: int
    cell: int
    time: int


@dataclass
class HitEvent:
    event: int
    bx: int
    first_beat: int
    last_beat: int = -1
    hits: list = field(default_factory=list)
    dropped: int = 0


def decode_hit(word, lane):
    group = (word >> 30) & 0x3
    return group, Hit(
        sector=4 * group + lane,
        station=(word >> 28) & 0x3,
        layer=(word >> 25) & 0x7,
        cell=(word >> 18) & 0x7F,
        time=word & 0x1FFFF,
    )


def parse_hits(beats):
    """Bin accepted hit beats (data, keep, last) into events.

    An event that has not ended when the beats run out is returned too, with
    last_beat left at -1.
    """
    events = []
    current = None
    for index, (data, keep, last) in enumerate(beats):
        if current is None:
            if keep != 0:
                continue
            current = HitEvent(event=data & 0xFF, bx=(data >> 8) & 0xFFF, first_beat=index)
            per_sector = [0] * SECTORS
        else:
            for lane in range(LANES):
                if not (keep >> lane) & 1:
                    continue
                group, hit = decode_hit((data >> (32 * lane)) & 0xFFFFFFFF, lane)
                if group == 3 or per_sector[hit.sector] >= SECTOR_HITS:
                    current.dropped += 1
                    continue
                per_sector[hit.sector] += 1
                current.hits.append(hit)
        if last:
            current.last_beat = index
            events.append(current)
            current = None
    if current is not None:
        events.append(current)
    return events


# Track stream

@dataclass
class Track:
    track_id: int
    phi: int
    curv: int
    bx: int


@dataclass
class TrackEvent:
    event: int
    first_beat: int
    last_beat: int = -1
    tracks: list = field(default_factory=list)
    dropped: int = 0


def parse_tracks(beats):
    """Group accepted track beats (data, last) into events."""
    events = []
    current = None
    for index, (data, last) in enumerate(beats):
        if current is None:
            current = TrackEvent(event=data & 0xFF, first_beat=index)
        if not (data >> 16) & 1:
            if len(current.tracks) < MAX_TRACKS:
                current.tracks.append(Track(
                    track_id=(data >> 8) & 0xFF,
                    phi=(data >> 32) & 0xFFFF,
                    curv=signed16(data >> 48),
                    bx=(data >> 64) & 0xFFF,
                ))
            else:
                current.dropped += 1
        if last:
            current.last_beat = index
            events.append(current)
            current = None
    if current is not None:
        events.append(current)
    return events


# Event pairing

@dataclass
class Record:
    kind: int
    event: int
    hit_event: HitEvent = None
    track_event: TrackEvent = None
    counters: tuple = (0, 0, 0, 0, 0, 0)


def pair_events(hit_events, track_events, older=None, first_after_reset=(0,), next_waiting=None):
    """Pairing outcomes in the order the event table decides them.

    Hit events with no track event left to decide them keep their slots, and
    track events with no hit event left wait, so neither gives a record.

    Numbers more than NEAR apart are decided by which head has waited longer,
    which the model cannot see. older(hit_event, track_event) gives it as
    HIT_STREAM or TRACK_STREAM, and without it such a decision raises
    ValueError. first_after_reset holds the indices of the hit events opened
    first after a core reset, 0 for the power-up reset.

    A first event after a reset whose tracks match pairs on its own, unless the
    next header had been offered to the binner by the time the event was stored
    and its tracks waited at the head. Then it is judged against the next event,
    which matters only when both share a number. next_waiting(hit_event,
    track_event) tells which came first, True for the header, and without it
    that decision raises ValueError.
    """
    records = []
    hit_index = 0
    track_index = 0
    doubtful = set(first_after_reset)
    catch_up = None
    last_distance = 0

    while track_index < len(track_events) and hit_index < len(hit_events):
        hit_event = hit_events[hit_index]
        track_event = track_events[track_index]
        ahead = distance(track_event.event, hit_event.event)

        # Doubtful first event, alone or judged by the hit event behind it
        if hit_index in doubtful:
            catch_up = None
            second = hit_events[hit_index + 1].event if hit_index + 1 < len(hit_events) else None
            if 1 <= ahead <= NEAR:
                kind = HIT_DROPPED
            elif ahead == 0 and track_event.event != second:
                kind = PAIRED
            elif ahead == 0:
                if next_waiting is None:
                    raise ValueError(f"hit events {hit_event.event} and {second} share a number, so the "
                                     f"pairing of the first after a reset depends on timing")
                waiting = next_waiting(hit_event, track_event)
                if waiting not in (True, False):
                    raise ValueError(f"next_waiting gave {waiting!r}, not True or False")
                kind = HIT_DROPPED if waiting else PAIRED
            elif second is None:
                break
            elif track_event.event == second:
                kind = HIT_DROPPED
            elif distance(track_event.event, second) >= 256 - NEAR:
                kind = TRACK_DROPPED
            else:
                kind = HIT_DROPPED

        # Numbers close enough to decide
        elif ahead == 0:
            kind = PAIRED
            catch_up = None
        elif ahead <= NEAR:
            kind = HIT_DROPPED
            catch_up = None
        elif ahead >= 256 - NEAR:
            kind = TRACK_DROPPED
            catch_up = None

        # Decided by waiting, then the same stream catches up until it passes
        else:
            passed = ((catch_up == TRACK_STREAM and ahead < last_distance)
                      or (catch_up == HIT_STREAM and ahead > last_distance))
            if catch_up is None or passed:
                if older is None:
                    raise ValueError(f"events {hit_event.event} and {track_event.event} are {ahead} apart, "
                                     f"so the older one depends on timing")
                catch_up = older(hit_event, track_event)
                if catch_up not in (HIT_STREAM, TRACK_STREAM):
                    raise ValueError(f"older gave {catch_up!r}, not {HIT_STREAM!r} or {TRACK_STREAM!r}")
            last_distance = ahead
            kind = HIT_DROPPED if catch_up == HIT_STREAM else TRACK_DROPPED

        if kind == PAIRED:
            mismatches = sum(1 for track in track_event.tracks if track.bx != hit_event.bx)
            records.append(Record(PAIRED, hit_event.event, hit_event, track_event,
                                  (hit_event.dropped, track_event.dropped, 0, 0, mismatches, 1)))
            hit_index += 1
            track_index += 1
        elif kind == HIT_DROPPED:
            records.append(Record(HIT_DROPPED, hit_event.event, hit_event, None,
                                  (hit_event.dropped, 0, 1, 0, 0, 0)))
            hit_index += 1
        else:
            records.append(Record(TRACK_DROPPED, track_event.event, None, track_event,
                                  (0, track_event.dropped, 0, 1, 0, 0)))
            track_index += 1
    return records


def counter_values(records):
    totals = [0] * len(COUNTER_NAMES)
    for record in records:
        for index, value in enumerate(record.counters):
            totals[index] += value
    return [min(COUNTER_MAX, value) for value in totals]


# Windows and matching

@dataclass
class Window:
    centre: int
    half_width: int
    time_start: int
    time_width: int


def track_windows(track, config, tile):
    windows = []
    for station in range(STATIONS):
        bend = signed16(config.bend[tile][station])
        phi_bent = (track.phi + ((bend * track.curv) >> 8)) % 65536
        centre = (phi_bent * WHEEL_CELLS) >> 16
        slope = (config.width1[tile][station] & 0xFFFF) * abs(track.curv)
        half_width = min(MAX_HALF_WIDTH, (config.width0[tile][station] & 0x3FF) + (slope >> 12))
        time_width = min(MAX_DRIFT_BINS, config.twidth[tile][station] & 0x3FF)
        time_start = (32 * track.bx + (config.toff[tile][station] & 0xFFFF)) % ORBIT_BINS
        windows.append(Window(centre, half_width, time_start, time_width))
    return windows


def hit_matches(hit, window, smask, sector_enable):
    if not (smask >> hit.sector) & 1:
        return False
    if not (sector_enable >> hit.sector) & 1:
        return False
    cell_index = (CELLS_PER_SECTOR * hit.sector + hit.cell) % WHEEL_CELLS
    if (cell_index - (window.centre - window.half_width)) % WHEEL_CELLS > 2 * window.half_width:
        return False
    if (hit.time - window.time_start) % ORBIT_BINS >= window.time_width:
        return False
    return True


def layer_mask(track, tile, hits, config):
    windows = track_windows(track, config, tile)
    mask = 0
    for hit in hits:
        station = hit.station
        if hit_matches(hit, windows[station], config.smask[tile][station], config.sector_enable):
            mask |= 1 << (8 * station + hit.layer)
    return mask


# Ranking and candidates

def candidate_word(track_id, event, tile, slot, mask, count, rank):
    return ((track_id & 0xFF)
            | (event & 0xFF) << 8
            | (tile & 0x7) << 16
            | (slot & 0x7) << 19
            | (mask & 0xFFFFFFFF) << 22
            | (count & 0x3F) << 54
            | (rank & 0xF) << 60)


def event_candidates(hit_event, track_event, config):
    """The 16 candidate words of one paired event."""
    entries = []
    for number, track in enumerate(track_event.tracks):
        tile = number % TILES
        slot = number // TILES
        mask = layer_mask(track, tile, hit_event.hits, config)
        entries.append((bin(mask).count("1"), tile, slot, track.track_id, mask))
    entries.sort(key=lambda entry: (-entry[0], entry[1], entry[2]))
    words = []
    for rank in range(CANDIDATES):
        if rank < len(entries):
            count, tile, slot, track_id, mask = entries[rank]
            words.append(candidate_word(track_id, hit_event.event, tile, slot, mask, count, rank))
        else:
            words.append(candidate_word(0, hit_event.event, 0, 0, 0, EMPTY_COUNT, rank))
    return words


# Beat builders

def hit_word(group, station, layer, cell, time):
    return ((group & 0x3) << 30 | (station & 0x3) << 28 | (layer & 0x7) << 25
            | (cell & 0x7F) << 18 | (time & 0x1FFFF))


def header_beat(event, bx, last=False):
    return ((event & 0xFF) | (bx & 0xFFF) << 8, 0, int(last))


def track_beat(event, track_id=0, phi=0, curv=0, bx=0, empty=False, last=False):
    data = ((event & 0xFF) | (track_id & 0xFF) << 8 | int(empty) << 16
            | (phi & 0xFFFF) << 32 | (curv & 0xFFFF) << 48 | (bx & 0xFFF) << 64)
    return (data, int(last))


class Model:
    """The whole block for a fixed pair of beat sequences."""

    def __init__(self, hit_beats, track_beats, older=None, first_after_reset=(0,), next_waiting=None):
        self.hit_events = parse_hits(hit_beats)
        self.track_events = parse_tracks(track_beats)
        self.records = pair_events(self.hit_events, self.track_events, older, first_after_reset, next_waiting)

    def candidates(self, record, config):
        return event_candidates(record.hit_event, record.track_event, config)

    def counters(self, records=None):
        return counter_values(self.records if records is None else records)
