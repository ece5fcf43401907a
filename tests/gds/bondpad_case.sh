#!/bin/bash
# ============================================================================
# bondpad_case.sh : one I/O cell and its bond pad as DEF
# ============================================================================
# Usage: bondpad_case.sh ORIENTATION > case.def
# N puts the pad's exit side against the I/O cell, S turns it away.
cat <<END
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bondpad_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 400000 ) ;
COMPONENTS 2 ;
    - pad_in sg13g2_IOPadIn + FIXED ( 10000 140000 ) N ;
    - bond_in bondpad_70x70 + FIXED ( 15000 70000 ) $1 ;
END COMPONENTS
END DESIGN
END
