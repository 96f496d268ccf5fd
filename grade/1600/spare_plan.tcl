# Spare plan of the grade: placed before hold repair, the groups are planned to
# a reach of 22 um, so that the hold and repair buffers that come later (which
# reached 26.4 um from the nearest group when planned to 25 um) stay within the
# 25 um that the spare check holds them to
set spare_reach 22.0
