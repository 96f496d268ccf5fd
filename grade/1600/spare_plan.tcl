# Spare plan of the grade: placed before hold repair, the groups are planned to
# a reach of 22 um, so that the hold and repair buffers that come later (which
# reached 26.4 um from the nearest group when planned to 25 um) stay within the
# 25 um that the spare check holds them to. Reach is judged also at free points
# every 2 um outside the macros' keep-outs: with the routed tree balanced, the
# routed repair put hold buffers at x = 48 um, y = 81 um, beside the coverage
# buffer's SRAM, where no cell stood when the groups were planned, 25.8 um from
# the nearest group (planned to 20 or 22 um alike)
set spare_reach 22.0
set spare_judge_pitch 2.0
