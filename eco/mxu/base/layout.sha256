# generated-by: make base-digests, from a build of commit cb03d98 (release 1.3)
acd5e53a33e81c42b3330f28eaa56b089c88020f944b6b133d9d75b6cbcc9891  build/mxu_tile/final/mxu_tile.def
73e38bdd4fd20511d5d50076cac005e1c4f54cb2ad0b3ff5527c889f984b3f92  build/mxu_tile/final/mxu_tile.v
031c69ec5e9310ea3f6870ad6eab7c06998f57f98a5a50be7b24b2c8389f5d3c  build/mxu_tile/final/mxu_tile.gds
dc16ef372e20bf3500fc22aad5b360118e52a1fe2f3228a65de31662fb2cb5dc  build/mxu/final/mxu.def
229fa86e4e6ee592ef100e0d8fa98a7a8edea98e51f751dbc34f0872bb55104d  build/mxu/final/mxu.v
51fae632d96839d1b0f5092439fda3a093f758838c8696193fd024b348b789c3  build/mxu/final/mxu.gds
