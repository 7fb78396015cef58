201f6494edc61ec1c3e726a520eb0d9e9c0bd0acd29dda90e8b99ce0b5ee29f2  build/kettledrum_1/eco/layout/kettledrum.def
