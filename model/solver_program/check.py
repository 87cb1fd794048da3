import random, sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE)); sys.path.insert(0, str(HERE.parents[1] / "tests" / "unit"))
from program import run
from porgy.solver import fit_bin
import stats_back_case as c
rng = random.Random(5)
bad = 0; fitted = 0
for trial in range(3000):
    m = c.empty_moment()
    tr = c.random_transform(rng)
    count = rng.choice([1, 2, 3, 5, 17, 40, 200, 2000])
    target = rng.randrange(4)
    spread = rng.choice([0, 1, 3, 10, 40, 80])
    for _ in range(count):
        s = c.sample_in_bin(rng, target, spread, None) if spread else [256 * target + 100] * 3
        c.accumulate(m, s, c.reference_of(s, tr, rng, rng.choice([0, 0.5, 20])))
    lam = rng.choice([0, 1, 16, 256, 65535])
    a = fit_bin(m, lam, 1); b = run(m, lam, 1)
    fitted += a is not None
    if a != b:
        bad += 1
        if bad < 5: print("MISMATCH", count, spread, lam, a, b)
print("bad", bad, "fitted", fitted)
