; Moments of each tile, with no model matched

.param DEPTH=12
.assert DEPTH >= 12 and DEPTH <= 20

start:
    wait_tile
    load tile base=0
    clear

    ; binarize, bit 8 = pixel >= threshold 0
    pe a=0 bsel=threshold b=0 invert lut=A|B dest=carry
    .repeat i 1 6
    pe a={i} bsel=threshold b={i} invert carry
    .endrepeat
    pe a=7 bsel=threshold b=7 invert lut=maj(A,B,C) d=8

    ; count moments
    sum kind=all a=8 lut=A
    .repeat y 0 15
    sum kind=row row={y} a=8 lut=A
    .endrepeat

    record
    jump start
