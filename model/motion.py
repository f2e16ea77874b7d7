# ============================================================================
# motion.py
# Decimation, tile match and device tracking
# ============================================================================

import numpy as np

from .ridge import pixels

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

DECIMATION    = 4
TILE          = 16
TILE_RANGE    = 4
BLOCK         = 32
WINDOW        = 128
WINDOW_MARGIN = 48
DEVICE_RANGE  = 24
TIP_OFFSET    = 16


def clamp(value, low, high):
    return min(max(value, low), high)


def decimate(frame):
    """Decimated frame, uint8 of shape (H/4, W/4)."""
    p = pixels(frame)
    height, width = p.shape
    blocks = p.reshape(height // DECIMATION, DECIMATION, width // DECIMATION, DECIMATION)
    return (blocks.sum(axis=(1, 3)) >> 10).astype(np.uint8)


def tile_match(dec, dec_prev):
    """Tile vectors (vx, vy) in full-resolution pixels and winning SADs, each (H/64, W/64)."""
    current = np.asarray(dec, dtype=np.int64)
    previous = np.asarray(dec_prev, dtype=np.int64)
    if current.shape != previous.shape:
        raise ValueError("decimated frames differ in size")

    rows, columns = current.shape
    tiles_y = rows // TILE
    tiles_x = columns // TILE
    span = 2 * TILE_RANGE + 1
    padded = np.pad(previous, TILE_RANGE)
    origin_x = np.arange(tiles_x) * TILE
    origin_y = np.arange(tiles_y) * TILE
    sads = np.empty((span * span, tiles_y, tiles_x), dtype=np.int64)

    # Candidates in index order (dy+4)*9 + (dx+4)
    for dy in range(-TILE_RANGE, TILE_RANGE + 1):
        for dx in range(-TILE_RANGE, TILE_RANGE + 1):
            index = (dy + TILE_RANGE) * span + (dx + TILE_RANGE)
            shifted = padded[TILE_RANGE + dy:TILE_RANGE + dy + rows,
                             TILE_RANGE + dx:TILE_RANGE + dx + columns]
            difference = np.abs(current - shifted)
            sad = difference.reshape(tiles_y, TILE, tiles_x, TILE).sum(axis=(1, 3))

            # Reads outside the decimated frame exclude the candidate
            inside_x = (origin_x + dx >= 0) & (origin_x + TILE - 1 + dx <= columns - 1)
            inside_y = (origin_y + dy >= 0) & (origin_y + TILE - 1 + dy <= rows - 1)
            sads[index] = np.where(inside_y[:, None] & inside_x[None, :], sad, np.iinfo(np.int64).max)

    # First minimum is the smallest index
    winner = sads.argmin(axis=0)
    best = np.take_along_axis(sads, winner[None], axis=0)[0]
    vx = (winner % span - TILE_RANGE) * DECIMATION
    vy = (winner // span - TILE_RANGE) * DECIMATION
    return vx, vy, best


def late_vectors(vx, vy, first_tile):
    """Tile vectors after a late search band: tiles from raster index first_tile on are zero.

    Vectors leave in pairs (tiles 2k and 2k + 1 of a row share a beat), so
    first_tile must start a pair.
    """
    vx = np.array(vx, dtype=np.int64)
    vy = np.array(vy, dtype=np.int64)
    tiles = vx.size
    if first_tile % 2 or not 0 <= first_tile <= tiles:
        raise ValueError(f"late tile {first_tile} does not start a pair of {tiles} tiles")
    vx.flat[first_tile:] = 0
    vy.flat[first_tile:] = 0
    return vx, vy


def initial_position(tip_x, tip_y, width, height):
    """Tracked position P of a frame without history."""
    return (clamp(tip_x - TIP_OFFSET, 0, width - BLOCK),
            clamp(tip_y - TIP_OFFSET, 0, height - BLOCK))


def window_origin(position, width, height):
    """Origin O of the 128 x 128 device window around P."""
    return (clamp(position[0] - WINDOW_MARGIN, 0, width - WINDOW),
            clamp(position[1] - WINDOW_MARGIN, 0, height - WINDOW))


def device_sads(v4_prev, v4_cur, position):
    """SAD of every candidate, (49, 49) indexed [dy+24, dx+24], int64 maximum where excluded."""
    previous = np.asarray(v4_prev, dtype=np.int64)
    current = np.asarray(v4_cur, dtype=np.int64)
    height, width = current.shape
    px, py = position
    if not (0 <= px <= width - BLOCK and 0 <= py <= height - BLOCK):
        raise ValueError("tracked position outside the frame")

    template = previous[py:py + BLOCK, px:px + BLOCK]
    padded = np.pad(current, DEVICE_RANGE)
    reach = 2 * DEVICE_RANGE + BLOCK
    area = padded[py:py + reach, px:px + reach]
    blocks = np.lib.stride_tricks.sliding_window_view(area, (BLOCK, BLOCK))
    sads = np.abs(blocks - template).sum(axis=(2, 3))

    # Block origins outside the frame take no part
    steps = np.arange(-DEVICE_RANGE, DEVICE_RANGE + 1)
    inside_x = (px + steps >= 0) & (px + steps <= width - BLOCK)
    inside_y = (py + steps >= 0) & (py + steps <= height - BLOCK)
    return np.where(inside_y[:, None] & inside_x[None, :], sads, np.iinfo(np.int64).max)


def device_match(v4_prev, v4_cur, position):
    """New tracked position P and device vector (ddx, ddy)."""
    sads = device_sads(v4_prev, v4_cur, position)

    # First minimum is the smallest index (dy+24)*49 + (dx+24)
    winner = int(sads.argmin())
    span = 2 * DEVICE_RANGE + 1
    dx = winner % span - DEVICE_RANGE
    dy = winner // span - DEVICE_RANGE
    return (position[0] + dx, position[1] + dy), (-dx, -dy)
