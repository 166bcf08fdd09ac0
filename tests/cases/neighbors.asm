; Moments of each tile, and counts through the neighbour, mask and zero operands
;
; Slots 0 to 3 count the binarized pixels seen through the north, east, south
; and west operands, slot 4 the pixels whose east neighbour is also set, written
; under the mask, slot 5 a carry written under the mask, slot 6 the mask, slot 7
; the inverted zero operand, slot 8 a SAD saturated at 0xFFFF and slot 9 the
; pixels at or above both threshold 0 and 128, kept through a masked write.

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

    ; count through each neighbour operand into bit 9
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

    ; clear bit 10, then write the east neighbour under the mask of bit 8
    pe lut=0 d=10
    pe a=8 lut=A dest=mask
    pe a=8 bsel=east lut=B d=10 masked
    sum kind=sad a=10 lut=A
    store slot=4

    ; write carry under the mask and count it, then count the mask and the
    ; inverted zero operand
    pe lut=0 dest=carry
    pe lut=1 dest=carry masked
    sum kind=sad bsel=zero lut=C
    store slot=5
    sum kind=sad bsel=mask lut=B
    store slot=6
    sum kind=sad bsel=zero invert lut=B
    store slot=7

    ; take the SAD past 0xFFFF, where it saturates
    sum kind=sad shift=7 bsel=zero invert lut=B
    sum kind=sad shift=7 bsel=zero invert lut=B
    store slot=8

    ; write 0 to bit 7 under the mask of pixels below threshold 0, so that the
    ; others write their old bit 7 back, and count bit 7
    pe a=8 lut=~A dest=mask
    pe lut=0 d=7 masked
    sum kind=sad a=7 lut=A
    store slot=9

    record
    jump start
