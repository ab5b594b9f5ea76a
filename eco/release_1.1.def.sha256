b81dd8e6d1ad45b37b82067701a8f00998d4a5b029c097ab37f475573345ec45  release 1.1 final.def
