import numpy as np

from kinabalu_model import fixed, generator, reference


def test_scenes_repeat_from_seed():
    a = generator.scene(np.random.default_rng(4), 32, 256, reflection=True)
    b = generator.scene(np.random.default_rng(4), 32, 256, reflection=True)
    assert np.array_equal(a.frame, b.frame) and np.array_equal(a.truth, b.truth, equal_nan=True)


def test_frames_are_ten_bit():
    scene = generator.scene(np.random.default_rng(5), 128, 512)
    assert scene.frame.dtype == np.int64 and scene.frame.min() >= 0 and scene.frame.max() <= 1023


def test_truth_follows_the_brightest_row():
    line = generator.straight(40.0, 20, 512, 800, width=1.0)
    image = line.render(128, 512)
    truth = line.row_at(np.arange(512))
    inside = (truth > 2) & (truth < 125)
    assert np.all(np.abs(np.argmax(image, axis=0)[inside] - truth[inside]) <= 0.5)


def test_sequence_lights_reflection_after_first_frame():
    scenes = generator.sequence(np.random.default_rng(6), 3, 64, 512, angle=10)
    assert not scenes[0].reflection.any() and scenes[1].reflection.any()


def test_reference_close_to_fixed():
    scene = generator.scene(np.random.default_rng(7), 64, 512, angle=30, reflection=True)
    fixed_profile = fixed.LineCore(512, 64).process(scene.frame) / 256.0
    float_profile = reference.ReferenceCore(512, 64).process(scene.frame)
    both = (fixed_profile[:, 0] > -100) & ~np.isnan(float_profile[:, 0])
    difference = fixed_profile[both, 0] - float_profile[both, 0]
    assert np.sqrt(np.mean(difference[np.abs(difference) < 0.25] ** 2)) < 0.05
    assert np.mean(np.abs(difference) < 0.25) > 0.99


def test_reference_kernels_normalized():
    g0, g1, g2 = reference.kernels(1.3)
    k = np.arange(1, 4)
    assert np.isclose(g0[0] + 2 * g0[1:].sum(), 1) and np.isclose(2 * (k * g1).sum(), 1)
    assert np.isclose((k * k * g2).sum(), 1)
