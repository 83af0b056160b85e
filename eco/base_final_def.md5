2ae2d55dbe8fc44237aced48530982ab  final.def
