// ============================================================================
// macros.f : simulation models of the SRAM and register file macros
// ============================================================================

sim/macros/fakeram_256x64.v
sim/macros/fakeram_256x128.v
sim/macros/fakeregfile_128x64.v
