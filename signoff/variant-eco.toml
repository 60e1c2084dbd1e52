# ECO on the kit update: its files, platform views and frozen table come
# with the ECO flow
