93d8f36f5c4f76bb11329ea32ee30a201f562a7d2ee66ffaf02e2b35bae980e4  final.def
619e519c6c4efa26e408a4eba13936bf0a0b409d9b2f368a3f989d5cae86219b  synth.v
