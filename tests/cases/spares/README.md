# Own cases of eco/spares/check_spares.py

Small DEFs on the ASAP7 cells and one macro of the block. `good.def` must pass.
Each `bad_<check>_<what>.def` is good.def broken in one way (its first line says
how) and must fail on that check alone: the check's last line must read
`check_spares: FAILED (<check>)`, with <check> one of read, reach, radius,
tieoff, sanity.
