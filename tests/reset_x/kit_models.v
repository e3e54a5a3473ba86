`timescale 1ns/1ps

// SRAM MODELS
// FUNCTIONAL picks the models' untimed branch. It is undefined again so that it
// reaches no other file.
`define FUNCTIONAL
`include "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
`include "RM_IHPSG13_1P_512x64_c2_bm_bist.v"
`undef FUNCTIONAL
