# lane flow stages
