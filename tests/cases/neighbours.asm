; Moments and operand counts of each tile

.param DEPTH=12
.assert DEPTH >= 12 and DEPTH <= 20

start:
    wait_tile
    load tile base=0

    ; leave a SAD for the clear to drop
    sum kind=sad bsel=zero invert lut=B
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

    ; count through each neighbour
    pe a=8 bsel=north lut=B d=9
    sum kind=sad a=9 lut=A
    store slot=0
    pe a=8 bsel=east lut=B d=9
    sum kind=sad a=9 lut=A
    store slot=1
    pe a=8 bsel=south lut=B d=9
    sum kind=sad a=9 lut=A
    store slot=2
    pe a=8 bsel=west lut=B d=9
    sum kind=sad a=9 lut=A
    store slot=3

    ; count east pairs under the mask
    pe lut=0 d=10
    pe a=8 lut=A dest=mask
    pe a=8 bsel=east lut=B d=10 masked
    sum kind=sad a=10 lut=A
    store slot=4

    ; count a masked carry, the mask and zero
    pe lut=0 dest=carry
    pe lut=1 dest=carry masked
    sum kind=sad bsel=zero lut=C
    store slot=5
    sum kind=sad bsel=mask lut=B
    store slot=6
    sum kind=sad bsel=zero invert lut=B
    store slot=7

    ; saturate the SAD
    sum kind=sad shift=7 bsel=zero invert lut=B
    sum kind=sad shift=7 bsel=zero invert lut=B
    store slot=8

    ; write bit 7 back where the mask is off
    pe a=8 lut=~A dest=mask
    pe lut=0 d=7 masked
    sum kind=sad a=7 lut=A
    store slot=9

    record
    jump start
