# Stages after placement
