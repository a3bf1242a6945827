$3 == "cells" && $2 ~ /^[0-9.]+$/ { cells = $1; area = $2; next }
NF == 3 && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9.]+$/ {
    name = $3
    if (name ~ /^(DFF|SDF)/) flops += $1
    else if (name ~ /^(DHL|DLL)/) latches += $1
    else if (name ~ /^ICG/) gates += $1
    if (name ~ /^fake/) macros += $1
    else if (name ~ /_ASAP7_75t_SL$/) slvt += $1
    else if (name ~ /_ASAP7_75t_L$/) lvt += $1
    else if (name ~ /_ASAP7_75t_R$/) rvt += $1
    else blocks += $1
}
END {
    if (cells == "") { print "cell_summary: no cell total in the report" > "/dev/stderr"; exit 1 }
    std = lvt + rvt + slvt
    printf "cells %d\narea_um2 %.1f\nflops %d\nlatches %d\nclock_gates %d\nmacros %d\nblocks %d\n", \
        cells, area, flops, latches, gates, macros, blocks
    printf "lvt %d\nrvt %d\nslvt %d\nslvt_pct %.1f\n", lvt, rvt, slvt, std ? 100 * slvt / std : 0
}
