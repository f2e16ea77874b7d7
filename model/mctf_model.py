# ============================================================================
# mctf_model.py
# Frame sequence, snapshots and history of both passes
# ============================================================================

from dataclasses import dataclass
from typing import Optional, Tuple

import numpy as np

from .blend import KTABLE_ENTRIES, blend
from .frame_store import device_record, tile_vector_words
from .interrupt import FRAME_DONE, Interrupt
from .motion import (DECIMATION, TILE, decimate, device_match, initial_position,
                     late_vectors, tile_match, window_origin)
from .ridge import pixels, ridge

# ----------------------------------------------------------------------------
# Legal geometry
# ----------------------------------------------------------------------------

WIDTHS       = (256, 512, 768, 1024)
HEIGHT_STEP  = 64
HEIGHT_MIN   = 128
HEIGHT_MAX   = 1024


def geometry_legal(width, height):
    return (width in WIDTHS
            and height % HEIGHT_STEP == 0
            and HEIGHT_MIN <= height <= HEIGHT_MAX)


@dataclass(frozen=True)
class Config:
    """Committed configuration registers; the defaults are the reset values."""

    width:      int = 0
    height:     int = 0
    base0:      int = 0
    base1:      int = 0
    tip_x:      int = 0
    tip_y:      int = 0
    ves_shift:  int = 0
    dev_thresh: int = 0
    ves_gain:   int = 0
    kbank:      int = 0

    def layout(self):
        return (self.width, self.height, self.base0, self.base1)


@dataclass
class FrameResult:
    """Everything that passes 1 and 2 of one accepted frame write."""

    index:          int
    parity:         int
    base:           int
    prev_base:      int
    history:        bool
    config:         Config
    ktable:         np.ndarray
    raw:            np.ndarray
    ves:            np.ndarray
    dec:            np.ndarray
    tile_vx:        np.ndarray
    tile_vy:        np.ndarray
    tile_sad:       Optional[np.ndarray]
    tile_words:     np.ndarray
    window_origin:  Tuple[int, int]
    position_start: Tuple[int, int]
    position:       Tuple[int, int]
    device_vector:  Tuple[int, int]
    device_record:  int
    out:            np.ndarray
    band_late:      bool = False


@dataclass
class _History:
    dec: np.ndarray
    v4:  np.ndarray
    out: np.ndarray


class Mctf:
    """Accepted frames in order, starting from the state after rst_core_n."""

    def __init__(self):
        self.reset()

    # ------------------------------------------------------------------------
    # Events
    # ------------------------------------------------------------------------

    def reset(self):
        self.config = Config()
        self.enable = False
        self.ktable = np.zeros((2, KTABLE_ENTRIES), dtype=np.int64)
        self.history = False
        self.frames = 0
        self.position = (0, 0)
        self.previous = None
        self.interrupt = Interrupt()

    def set_enable(self, enable):
        if not enable:
            self.history = False
        self.enable = bool(enable)

    def commit(self, config):
        if config.layout() != self.config.layout():
            self.history = False
        self.config = config

    def write_ktable(self, index, value):
        """KTABLE write, which goes to the bank that the committed KBANK does not select."""
        self.ktable[1 - (self.config.kbank & 1), index & (KTABLE_ENTRIES - 1)] = value & 0xFF

    # ------------------------------------------------------------------------
    # Frames
    # ------------------------------------------------------------------------

    def frame(self, words, config=None, late_tile=None):
        """Both passes of the next frame; None when the frame start is dropped.

        A config given here is committed first. Frames that are dropped for
        overrun or aborted are not passed in, since they change no state.
        late_tile is the raster index of the first tile whose vectors a late
        search band zeroed (0 when the first tile row was late). A frame
        without history loads no search band and ignores it.
        """
        if config is not None:
            self.commit(config)

        snapshot = self.config
        width = snapshot.width
        height = snapshot.height
        if not self.enable or not geometry_legal(width, height):
            return None

        p = pixels(words)
        if p.shape != (height, width):
            raise ValueError(f"frame of {p.shape[1]} x {p.shape[0]} against geometry {width} x {height}")

        history = self.history and self.previous is not None
        parity = self.frames % 2
        base = snapshot.base1 if parity else snapshot.base0
        prev_base = snapshot.base0 if parity else snapshot.base1
        ktable = self.ktable[snapshot.kbank & 1].copy()

        # Pass 1 ridge and decimation
        ves = ridge(p, snapshot.ves_shift)
        dec = decimate(p)
        v4 = ves >> 4

        # Pass 1 tile match
        tiles = (height // (TILE * DECIMATION), width // (TILE * DECIMATION))
        if history:
            tile_vx, tile_vy, tile_sad = tile_match(dec, self.previous.dec)
        else:
            tile_vx = np.zeros(tiles, dtype=np.int64)
            tile_vy = np.zeros(tiles, dtype=np.int64)
            tile_sad = None

        # A late search band keeps the vectors written before it
        band_late = history and late_tile is not None
        if band_late:
            tile_vx, tile_vy = late_vectors(tile_vx, tile_vy, late_tile)

        # Device window and match
        if history:
            position_start = self.position
        else:
            position_start = initial_position(snapshot.tip_x, snapshot.tip_y, width, height)
        origin = window_origin(position_start, width, height)
        if history:
            position, device_vector = device_match(self.previous.v4, v4, position_start)
        else:
            position, device_vector = position_start, (0, 0)

        # Pass 2 blend
        out = blend(p, ves, self.previous.out if history else None, tile_vx, tile_vy,
                    device_vector, origin, snapshot.dev_thresh, snapshot.ves_gain, ktable)

        result = FrameResult(
            index=self.frames,
            parity=parity,
            base=base,
            prev_base=prev_base,
            history=history,
            config=snapshot,
            ktable=ktable,
            raw=p.astype(np.uint16),
            ves=ves,
            dec=dec,
            tile_vx=tile_vx,
            tile_vy=tile_vy,
            tile_sad=tile_sad,
            tile_words=tile_vector_words(tile_vx, tile_vy),
            window_origin=origin,
            position_start=position_start,
            position=position,
            device_vector=device_vector,
            device_record=device_record(device_vector, origin, position),
            out=out,
            band_late=band_late,
        )

        # The end of pass 2 is the frame-done event
        self.interrupt.edge(events=FRAME_DONE)

        # State for the next frame
        self.frames += 1
        self.position = position
        self.history = True
        self.previous = _History(dec=dec, v4=v4, out=out)
        return result
