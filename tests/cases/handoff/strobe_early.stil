STIL 1.0;

Header {
    Title "small_top scan test protocol";
    Source "written by scripts/write_stil.py from the scan chains traced in the final databases";
    Ann {* tests/cases/handoff/stil_top.chains tests/cases/handoff/stil_engine.chains tests/cases/handoff/stil_top.def *}
}

Signals {
    "clk" In;
    "rst_n" In;
    "hit0_data[0]" In;
    "hit0_data[1]" In;
    "hit0_valid" In;
    "hit0_ready" Out;
    "cluster_data[0]" Out;
    "cluster_valid" Out;
    "cluster_ready" In;
    "scan_en" In;
    "test_mode" In;
    "scan_in[0]" In { ScanIn; }
    "scan_in[1]" In { ScanIn; }
    "scan_out[0]" Out { ScanOut; }
    "scan_out[1]" Out { ScanOut; }
    "tck" In;
    "trst_n" In;
    "tap_tms" In;
    "tap_tdi" In;
    "tap_tdo" Out;
}

SignalGroups {
    "all_inputs" = '"clk" + "rst_n" + "hit0_data[0]" + "hit0_data[1]" + "hit0_valid" +
        "cluster_ready" + "scan_en" + "test_mode" + "scan_in[0]" + "scan_in[1]" + "tck" +
        "trst_n" + "tap_tms" + "tap_tdi"';
    "_pi" = '"hit0_data[0]" + "hit0_data[1]" + "hit0_valid" + "cluster_ready" + "scan_in[0]" +
        "scan_in[1]"';
    "_po" = '"hit0_ready" + "cluster_data[0]" + "cluster_valid" + "scan_out[0]" + "scan_out[1]" +
        "tap_tdo"';
    "_si" = '"scan_in[0]" + "scan_in[1]"' { ScanIn; }
    "_so" = '"scan_out[0]" + "scan_out[1]"' { ScanOut; }
}

Timing {
    WaveformTable "shift" {
        Period '20ns';
        Waveforms {
            "all_inputs" { 01N { '0ns' D/U/N; } }
            "_po" { LHX { '0ns' X; '10ns' L/H/X; } }
            "clk" { P { '0ns' D; '12ns' U; '17ns' D; } }
        }
    }
    WaveformTable "capture" {
        Period '7.142ns';
        Waveforms {
            "all_inputs" { 01N { '0ns' D/U/N; } }
            "_po" { LHX { '0ns' X; '3.25ns' L/H/X; } }
            "clk" { P { '0ns' D; '3.5ns' U; '7.071ns' D; } }
        }
    }
}

ScanStructures {
    ScanChain "chain0" {
        ScanLength 7;
        ScanIn "scan_in[0]";
        ScanOut "scan_out[0]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells
            "u_slice0.data[0]$_DFF_PP0_"
            "u_slice0.data[1]$_DFF_PP0_"
            "u_slice0.data[2]$_DFF_PP0_"
            "u_engine0/u_decode.state[0]$_DFF_PP0_"
            "u_engine0/u_decode.state[1]$_DFF_PP0_"
            "u_engine0/u_labeler.label[0]$_DFFE_PP0P_"
            "u_engine0/u_labeler.label[1]$_DFFE_PP0P_"
        ;
        Ann {* lockup latch scan_lockup_in_0 after cell 3 *}
        Ann {* lockup latch scan_lockup_out_0 after cell 7 *}
    }
    ScanChain "chain1" {
        ScanLength 7;
        ScanIn "scan_in[1]";
        ScanOut "scan_out[1]";
        ScanInversion 0;
        ScanMasterClock "clk";
        ScanCells
            "u_slice1.data[0]$_DFF_PP0_"
            "u_slice1.data[1]$_DFF_PP0_"
            "u_slice1.data[2]$_DFF_PP0_"
            "u_engine0/u_closer.count[0]$_DFF_PP0_"
            "u_engine0/u_closer.count[1]$_DFF_PP0_"
            "u_engine0/u_closer.count[2]$_DFF_PP0_"
            "u_engine0/u_closer.busy$_DFF_PP0_"
        ;
        Ann {* lockup latch scan_lockup_in_1 after cell 3 *}
        Ann {* lockup latch scan_lockup_out_1 after cell 7 *}
    }
}

Procedures {
    "load_unload" {
        W "shift";
        F { "test_mode"=1; "rst_n"=1; "tck"=0; "trst_n"=0; "tap_tms"=1; "tap_tdi"=1; }
        V { "scan_en"=1; "clk"=0; "_po"=\r6 X; }
        Shift { V { "_si"=\r2 #; "_so"=\r2 #; "clk"=P; } }
    }
    "capture" {
        W "shift";
        F { "test_mode"=1; "rst_n"=1; "tck"=0; "trst_n"=0; "tap_tms"=1; "tap_tdi"=1; }
        V { "scan_en"=0; "clk"=0; "_po"=\r6 X; }
        W "capture";
        V { "_pi"=\r6 #; "_po"=\r6 #; }
    }
    "capture_clk" {
        W "shift";
        F { "test_mode"=1; "rst_n"=1; "tck"=0; "trst_n"=0; "tap_tms"=1; "tap_tdi"=1; }
        V { "scan_en"=0; "clk"=0; "_po"=\r6 X; }
        W "capture";
        V { "_pi"=\r6 #; "_po"=\r6 #; "clk"=P; }
    }
    "launch_capture_clk" {
        W "shift";
        F { "test_mode"=1; "rst_n"=1; "tck"=0; "trst_n"=0; "tap_tms"=1; "tap_tdi"=1; }
        V { "scan_en"=0; "clk"=0; "_po"=\r6 X; }
        W "capture";
        V { "_pi"=\r6 #; "_po"=\r6 X; "clk"=P; }
        V { "_po"=\r6 #; "clk"=P; }
    }
}

MacroDefs {
    "test_setup" {
        W "shift";
        V { "_pi"=\r6 0; "clk"=0; "scan_en"=0; "test_mode"=1; "rst_n"=0; "tck"=0; "trst_n"=0; "tap_tms"=1; "tap_tdi"=1; "_po"=\r6 X; }
        Loop 3 { V { "rst_n"=0; } }
        V { "rst_n"=1; }
    }
}
