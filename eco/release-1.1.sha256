5410b39fb607c8062057d70a17fb34d414a3e0a74fedb732d2c3051a6880c1d8  final.def
51076fd4fd72447523847cab76a6dc337839abc2cadef8d75b73834ba97e66bf  synth.v
