7a48e845733fbb8c178c6e9daa1cf220  release 1.4's final DEF (build/layout/results/asap7/dakara_sq/eco/6_final.def of 6d78bf2)
