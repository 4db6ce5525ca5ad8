"""Synthetic sensor frames with known line positions."""

from dataclasses import dataclass, field

import numpy as np

PIXEL_MAX = 1023
FWHM_PER_SIGMA = 2.0 * np.sqrt(2.0 * np.log(2.0))
ANGLE_LIMIT = 75.0         # steepest line that passes the |n_y| minimum of 0.25


@dataclass
class Line:
    """A bright polyline with a Gaussian section, given by its vertices (column, row)."""
    columns: np.ndarray
    rows: np.ndarray
    amplitude: float
    width: float = 1.2                   # section sigma in pixels, across the line
    visible: tuple = (0, 1 << 30)        # column range that is lit
    gaps: list = field(default_factory=list)   # occluded column ranges

    def row_at(self, column):
        """True row of the line at each column centre, NaN where it is not lit."""
        column = np.asarray(column, dtype=float)
        row = np.interp(column, self.columns, self.rows)
        lit = (column >= self.visible[0]) & (column < self.visible[1])
        for start, stop in self.gaps:
            lit &= ~((column >= start) & (column < stop))
        return np.where(lit, row, np.nan)

    def render(self, rows, cols):
        """Peak-normalized intensity (rows, cols), before amplitude and noise."""
        y = np.arange(rows, dtype=float)[:, None]
        x = np.arange(cols, dtype=float)[None, :]
        distance = np.full((rows, cols), np.inf)
        for index in range(len(self.columns) - 1):
            x0, y0 = self.columns[index], self.rows[index]
            x1, y1 = self.columns[index + 1], self.rows[index + 1]
            dx, dy = x1 - x0, y1 - y0
            along = np.clip(((x - x0) * dx + (y - y0) * dy) / (dx * dx + dy * dy), 0.0, 1.0)
            distance = np.minimum(distance, np.hypot(x - x0 - along * dx, y - y0 - along * dy))
        intensity = np.exp(-0.5 * (distance / self.width) ** 2)
        lit = ~np.isnan(self.row_at(np.arange(cols)))
        return intensity * lit[None, :]


def straight(row, angle_deg, cols, amplitude, **kw):
    """Straight line through (cols/2 - 0.5, row) at the given angle."""
    centre = cols / 2 - 0.5
    slope = np.tan(np.radians(angle_deg))
    columns = np.array([-8.0, cols + 8.0])
    return Line(columns, row + slope * (columns - centre), amplitude, **kw)


def zigzag(angle_deg, rows, cols, amplitude, phase=0.0, low=None, high=None, **kw):
    """Triangle wave between rows low and high with slopes of +-angle."""
    low = 6.0 if low is None else low
    high = rows - 7.0 if high is None else high
    slope = np.tan(np.radians(angle_deg))
    if slope < 1e-6:
        return Line(np.array([-8.0, cols + 8.0]), np.full(2, (low + high) / 2), amplitude, **kw)
    run = (high - low) / slope
    start = -8.0 - phase * 2 * run
    columns = np.arange(start, cols + 2 * run + 8.0, run)
    levels = np.where(np.arange(len(columns)) % 2 == 0, low, high)
    return Line(columns, levels.astype(float), amplitude, **kw)


def corners(line, cols, margin):
    """Columns within margin of an interior vertex of the line."""
    column = np.arange(cols)
    near = np.zeros(cols, dtype=bool)
    for vertex in line.columns[1:-1]:
        near |= np.abs(column - vertex) <= margin
    return near


def compose(lines, rows, cols, rng, background=24.0, read_noise=2.0, speckle=0.2):
    """Sum the lines with multiplicative speckle, add noise, quantize and saturate."""
    image = np.full((rows, cols), background, dtype=float)
    for line in lines:
        shade = line.render(rows, cols) * line.amplitude
        if speckle > 0:
            shape = 1.0 / speckle ** 2
            shade = shade * rng.gamma(shape, 1.0 / shape, size=shade.shape)
        image += shade
    image += rng.normal(0.0, read_noise, size=image.shape)
    return np.clip(np.rint(image), 0, PIXEL_MAX).astype(np.int64)


@dataclass
class Scene:
    frame: np.ndarray          # (rows, cols) 10-bit pixels
    truth: np.ndarray          # (cols,) true row of the main line, NaN if absent
    reflection: np.ndarray     # (cols,) a reflection is lit beside the line
    corner: np.ndarray         # (cols,) near a vertex of the main line
    angle: float
    fwhm: float = float("nan")     # true FWHM of the main line's section, pixels
    saturated: bool = False        # the main line's peak is clipped at code 1023


@dataclass
class Setup:
    angle: float
    amplitude: float
    width: float
    phase: float
    low: float
    high: float
    gaps: list
    ghost: dict = None


def setup(rng, rows=128, cols=2048, angle=None, reflection=False, occlusion=True):
    """Draw the geometry of one part: line angle, brightness, occlusions, reflection."""
    angle = float(rng.choice(np.arange(0, 61, 10))) if angle is None else float(angle)
    amplitude = rng.uniform(300, 1500)
    width = rng.uniform(0.9, 1.6)
    phase = rng.uniform()
    margin = min(8.0, rows / 4)
    low = rng.uniform(-0.45, margin)
    high = rows - 1 - rng.uniform(-0.45, margin)
    if angle == 0:
        low = high = rng.uniform(-0.45, rows - 0.55)
    gaps = []
    if occlusion:
        for _ in range(rng.integers(0, 3)):
            start = int(rng.integers(0, cols - 64))
            gaps.append((start, start + int(rng.integers(8, 64))))
    ghost = None
    if reflection:
        start = int(rng.integers(0, cols // 2))
        ghost = dict(row=rng.uniform(min(4, rows / 4), max(rows - 5, rows * 0.75)), angle=rng.uniform(-30, 30),
                     ratio=rng.uniform(0.3, 1.5), width=rng.uniform(0.8, 2.0),
                     visible=(start, start + int(rng.integers(cols // 8, cols // 2))))
    return Setup(angle, amplitude, width, phase, low, high, gaps, ghost)


def render(setup, rng, rows=128, cols=2048, offset=0.0, ghost=True, speckle=0.2):
    """One frame of the part, moved down by offset rows, with fresh noise."""
    main = zigzag(setup.angle, rows, cols, setup.amplitude, phase=setup.phase,
                  low=setup.low + offset, high=setup.high + offset,
                  width=setup.width, gaps=setup.gaps)
    column = np.arange(cols)
    truth = main.row_at(column)
    lines = [main]
    lit = np.zeros(cols, dtype=bool)
    if ghost and setup.ghost is not None:
        spec = setup.ghost
        reflection = straight(spec["row"] + offset, spec["angle"], cols,
                              setup.amplitude * spec["ratio"], width=spec["width"],
                              visible=spec["visible"])
        ghost_row = reflection.row_at(column)
        lit = ~np.isnan(ghost_row) & ~np.isnan(truth) & (np.abs(ghost_row - truth) > 6)
        lines.append(reflection)
    frame = compose(lines, rows, cols, rng, speckle=speckle)
    truth = np.where((truth > -0.5) & (truth < rows - 0.5), truth, np.nan)
    return Scene(frame, truth, lit, corners(main, cols, 4), setup.angle)


def scene(rng, rows=128, cols=2048, angle=None, reflection=False, occlusion=True, speckle=0.2):
    part = setup(rng, rows, cols, angle=angle, reflection=reflection, occlusion=occlusion)
    return render(part, rng, rows, cols, speckle=speckle)


def sequence(rng, frames, rows=128, cols=2048, drift=0.4, angle=None, speckle=0.2):
    """Frames of one part moving by up to drift rows a frame. The reflection is lit
    from the second frame on, so every reflection column has a previous profile."""
    part = setup(rng, rows, cols, angle=angle, reflection=True)
    scenes = []
    offset = 0.0
    for index in range(frames):
        scenes.append(render(part, rng, rows, cols, offset=offset, ghost=index > 0, speckle=speckle))
        offset += rng.uniform(-drift, drift)
    return scenes


def width_setup(rng, rows=128, cols=2048, angle=None, fwhm=None, saturated=None, reflection=True):
    """A release 1.0 part with a section FWHM of 2 to 8 px, angles up to 75 degrees and, for a
    quarter of the parts, a peak that clips at code 1023."""
    angle = float(rng.uniform(0, ANGLE_LIMIT)) if angle is None else float(angle)
    part = setup(rng, rows, cols, angle=angle, reflection=reflection)
    fwhm = float(rng.uniform(2.0, 8.0)) if fwhm is None else float(fwhm)
    saturated = bool(rng.random() < 0.25) if saturated is None else bool(saturated)
    part.width = fwhm / FWHM_PER_SIGMA
    part.amplitude = rng.uniform(1100, 1800) if saturated else rng.uniform(250, 800)
    return part


def width_sequence(rng, frames, rows=128, cols=2048, drift=0.4, speckle=0.2, **kw):
    """Frames of one width_setup part, as sequence() moves a release 1.0 part."""
    part = width_setup(rng, rows, cols, **kw)
    scenes = []
    offset = 0.0
    for index in range(frames):
        scene = render(part, rng, rows, cols, offset=offset, ghost=index > 0, speckle=speckle)
        scene.fwhm = part.width * FWHM_PER_SIGMA
        scene.saturated = part.amplitude + 24.0 > PIXEL_MAX
        scenes.append(scene)
        offset += rng.uniform(-drift, drift)
    return scenes
