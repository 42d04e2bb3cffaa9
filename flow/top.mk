# top flow stages
