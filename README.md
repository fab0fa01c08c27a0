`prf` is the two-level integer physical register file of one out-of-order server core, built as one flat ASAP7 block at 900 MHz.

## Test

The checks that run on every landing are started from the root of a checkout:

    make ci

The tools behind each step, and their versions, are listed in `tools/README.rst`.
