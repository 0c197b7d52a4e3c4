#!/bin/sh
# -----------------------------------------------------------------------------
# slvt_heavy.sh  Writes a netlist with too many SLVT cells
# -----------------------------------------------------------------------------

set -e
out=$1
{
    echo "module slvt_heavy (input a, output y);"
    echo "  wire n1, n2, n3;"
    echo "  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));"
    echo "  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));"
    echo "  INVx1_ASAP7_75t_R u_third (.A(n2), .Y(n3));"
    echo "  BUFx2_ASAP7_75t_L u_fourth (.A(n3), .Y(y));"
    echo "endmodule"
} > "$out"
