636b0f4b54803c5d02d5e2490abb7b8287a1e727d5cb71538fb85fb102cc5aa4  build/kettledrum_1/final/kettledrum.def
