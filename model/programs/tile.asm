; Per-tile program
;
; DEPTH is the PE memory depth of the build and MODELS the number of model
; tiles matched. At 16 bits or more a model is loaded as bytes at bits 8 to
; 15; below that each pass loads it a plane at a time into bit 9.

.param DEPTH=16
.param MODELS=16
.assert DEPTH >= 12 and DEPTH <= 20
.assert MODELS >= 1 and MODELS <= 16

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

    ; match models
    .repeat m 0 MODELS-1
    .if DEPTH >= 16
    load model={m} base=8

    ; sign pass, mask = pixel < model
    pe a=0 b=8 invert lut=A|B dest=carry
    .repeat i 1 6
    pe a={i} b={8+i} invert carry
    .endrepeat
    pe a=7 b=15 invert lut=~maj(A,B,C) dest=mask

    ; difference pass, counts |pixel - model|
    pe lut=1 dest=carry
    .repeat i 0 7
    sum kind=sad shift={i} a={i} b={8+i} invert xor_mask lut=A^B^C carry
    .endrepeat

    .else
    ; sign pass, one plane at a time
    .repeat i 0 7
    load model={m} plane={i} base=9
    .if i == 0
    pe a=0 b=9 invert lut=A|B dest=carry
    .elif i == 7
    pe a=7 b=9 invert lut=~maj(A,B,C) dest=mask
    .else
    pe a={i} b=9 invert carry
    .endif
    .endrepeat

    ; difference pass, one plane at a time
    pe lut=1 dest=carry
    .repeat i 0 7
    load model={m} plane={i} base=9
    sum kind=sad shift={i} a={i} b=9 invert xor_mask lut=A^B^C carry
    .endrepeat
    .endif

    store slot={m}
    .endrepeat

    record
    jump start
