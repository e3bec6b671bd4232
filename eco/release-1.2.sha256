4c4fc6c672071c682879b4b4cd5aa5776fd3025d7fa5ed5187db8f3befc60e27  final.def
fd97905f0222edbe0ffe27e461a176a9d1cbdf2627ad4372f2d23a51db496ff8  synth.v
