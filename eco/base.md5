8e3b5b52bd763c28f975ac93933ef255  release 1.2's final DEF (build/layout/results/asap7/dakara_sq/eco/6_final.def of 09aa96a)
