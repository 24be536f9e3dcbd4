Bench: the block rate over scene seeds
======================================

The directed run ``content_rate`` measures the block rate of one textured scene, flat images and
one pair of uniform-noise images, all drawn from scene seed 5. The noise figure of that seed (38.11
cycles per block) stood as the worst measured, but the rate depends on the content, and other
noise pairs read more. The run now takes ``+scene_seed`` to draw the three contents from another
seed. The default stays 5, so the sign-off bench runs the same case as before.

The bench was built as ``scripts/long_cases.sh content_rate`` builds it (Verilator, RTL of this
commit) and run once for each seed from 1 to 32::

    build/long_cases/obj/bench +test=content_rate +scene_seed=N

Each run takes about 10 s. The steady figure counts the core cycles between the first beats taken
of mono lines 64 and 496 of a 512-line stripe (``STRIPE_HEIGHT`` 16, the other settings at reset,
both inputs offering every cycle, ``fused_tready`` high) over 32 blocks per 8 lines. The stripe
figure runs from the first input beat to the last fused beat.

========== ======================= ======================= ==========================
content    steady, 32 seeds        whole stripe, 32 seeds  seed 5 (steady, stripe)
========== ======================= ======================= ==========================
textured   35.04 to 35.62          37.70 to 38.19          35.19, 37.83
flat       34.98                   37.65                   34.98, 37.65
noise      37.65 to 38.50          39.90 to 40.67          38.11, 40.30
========== ======================= ======================= ==========================

The flat images give one figure, since every vector is 0 whatever the seed. The textured scenes
are shifted by 20 pixels between the inputs. The worst noise seeds were 1 (38.50, 40.63), 8 (38.45,
40.56) and 7 (38.35, 40.50), and the highest whole-stripe figure came from seed 31 (38.10, 40.67).
The figures hold for these 32 noise pairs. Other noise images can read a little more, so the README
and ``signoff/pending`` give about 38.5 at worst on uniform noise. Every run failed on the rate, as
the case does until 32 cycles per block is met, and every fused line was framed correctly.
