// ----------------------------------------------------------------------
// tru_tb_sources.svh    Lane stimulus: quiet, PRBS-7, payload and tones
// ----------------------------------------------------------------------

    localparam int  SOURCE_QUIET      = 0;
    localparam int  SOURCE_PRBS       = 1;
    localparam int  SOURCE_PRBS_NOT_3 = 2;
    localparam int  SOURCE_PAYLOAD    = 3;
    localparam int  SOURCE_TONE       = 4;
    localparam int  SOURCE_ZERO_X     = 5;
    localparam int  SOURCE_RANDOM     = 6;
    localparam int  SOURCE_PRBS_0     = 7;
    localparam int  SOURCE_PRBS_FROM  = 8;
    localparam int  SOURCE_NOISY_TONE = 9;
    localparam int  SOURCE_WANDER     = 10;

    localparam int  SCHEDULE_SIZE     = 512;
    localparam int  SCHEDULE_MARGIN   = 8;
    localparam real PI                = 3.14159265358979;

    // Every lane sends the word of sequence index j in its lane cycle
    // j + skew. A schedule entry applies from its index on, so all lanes
    // switch at the same index whatever their skew.
    longint schedule_from      [SCHEDULE_SIZE];
    int     schedule_mode      [SCHEDULE_SIZE];
    real    schedule_frequency [SCHEDULE_SIZE];
    real    schedule_amplitude [SCHEDULE_SIZE];
    real    schedule_sigma     [SCHEDULE_SIZE];
    int     schedule_count;

    logic [31:0] prbs_words [127];

    // First pattern index of each lane under SOURCE_PRBS_FROM, where lane 0
    // sends the pattern throughout
    longint      prbs_start [4];

    // Phase walk shared by the X tone and the Y symbol under SOURCE_WANDER.
    // It is kept for the last WALK_SAMPLES samples only, which covers every
    // lane's skew and wander.
    localparam int WALK_SAMPLES = 4096;

    real    walk_phase [WALK_SAMPLES];
    real    walk_last;
    real    walk_sigma;
    longint walk_end;
    real    symbol_offset;
    real    symbol_amplitude;

    // ------------------------------------------------------------------
    // Setup
    // ------------------------------------------------------------------

    function automatic void initialize_sources();
        logic [6:0]   state;
        logic [126:0] bits;
        state = 7'h7F;
        for (int i = 0; i < 127; i++) begin
            bits[i] = state[6] ^ state[5];
            state   = {state[5:0], bits[i]};
        end
        for (int i = 0; i < 127; i++)
            for (int b = 0; b < 32; b++)
                prbs_words[i][b] = bits[(32 * i + b) % 127];

        schedule_count        = 1;
        schedule_from[0]      = -1000;
        schedule_mode[0]      = SOURCE_QUIET;
        schedule_frequency[0] = 0.0;
        schedule_amplitude[0] = 0.0;
        schedule_sigma[0]     = 0.0;

        walk_last        = 0.0;
        walk_sigma       = 0.0;
        walk_end         = 0;
        symbol_offset    = 0.0;
        symbol_amplitude = 0.0;
    endfunction

    // ------------------------------------------------------------------
    // Word generators
    // ------------------------------------------------------------------

    function automatic longint unsigned mix64(longint unsigned x);
        x = x + 64'h9E37_79B9_7F4A_7C15;
        x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
        return x ^ (x >> 31);
    endfunction

    function automatic logic [31:0] prbs_word(longint index);
        longint position;
        position = index % 127;
        if (position < 0)
            position += 127;
        return prbs_words[int'(position)];
    endfunction

    function automatic logic [31:0] random_word(int lane, longint index);
        longint unsigned h;
        h = mix64(longint'(unsigned'(index)) * 4 + longint'(lane) + 64'h1234_5678);
        return h[31:0];
    endfunction

    // Unit-variance noise, the same for every lane at one index
    function automatic real gaussian(longint index);
        longint unsigned h;
        real             sum;
        h   = mix64(index ^ 64'h5DEE_CE66_D000);
        sum = 0.0;
        for (int i = 0; i < 4; i++)
            sum += real'(h[16 * i +: 16]) / 65536.0;
        return (sum - 2.0) * 1.7320508;
    endfunction

    // Unit-variance noise of one sample of one lane (Box-Muller)
    function automatic real sample_noise(int lane, longint index, int sample);
        longint unsigned h;
        real             radius;
        real             angle;
        h      = mix64(longint'(unsigned'(index)) * 8 + longint'(4 * lane + sample) + 64'h2545_F491_4F6C_DD1D);
        radius = $sqrt(-2.0 * $ln((real'(h[63:32]) + 1.0) / 4294967296.0));
        angle  = 2.0 * PI * real'(h[31:0]) / 4294967296.0;
        return radius * $cos(angle);
    endfunction

    // X lanes of a tone with additive noise of sigma LSB rms on every
    // sample, or of noise alone where the amplitude is 0
    function automatic logic [31:0] noisy_tone_word(int lane, longint index, real frequency, real amplitude, real sigma);
        logic [31:0] word;
        real         phase;
        real         value;
        int          sample;
        for (int s = 0; s < 4; s++) begin
            phase  = 2.0 * PI * frequency * real'(4 * index + longint'(s));
            value  = (lane == 0) ? amplitude * $cos(phase) : amplitude * $sin(phase);
            value += sigma * sample_noise(lane, index, s);
            sample = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
            if (sample > 127)
                sample = 127;
            if (sample < -128)
                sample = -128;
            word[8 * s +: 8] = 8'(sample);
        end
        return word;
    endfunction

    // X lanes of a tone at the given frequency (turn per sample) with a
    // phase noise of sigma (2^-12 turn, rms, one value per word)
    function automatic logic [31:0] tone_word(int lane, longint index, real frequency, real amplitude, real sigma);
        logic [31:0] word;
        real         noise;
        real         phase;
        real         value;
        int          sample;
        noise = sigma * gaussian(index) / 4096.0;
        for (int s = 0; s < 4; s++) begin
            phase  = 2.0 * PI * (frequency * real'(4 * index + longint'(s)) + noise);
            value  = (lane == 0) ? amplitude * $cos(phase) : amplitude * $sin(phase);
            sample = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
            if (sample > 127)
                sample = 127;
            if (sample < -128)
                sample = -128;
            word[8 * s +: 8] = 8'(sample);
        end
        return word;
    endfunction

    function automatic real walk_noise(longint sample);
        longint unsigned h;
        real             radius;
        real             angle;
        h      = mix64(longint'(unsigned'(sample)) ^ 64'h7F4A_7C15_F39C_C060);
        radius = $sqrt(-2.0 * $ln((real'(h[63:32]) + 1.0) / 4294967296.0));
        angle  = 2.0 * PI * real'(h[31:0]) / 4294967296.0;
        return radius * $cos(angle);
    endfunction

    // Walk phase of a sample in turns, extended on demand
    function automatic real walk_at(longint sample);
        while (walk_end <= sample) begin
            walk_last += walk_sigma * walk_noise(walk_end);
            walk_phase[int'(walk_end % WALK_SAMPLES)] = walk_last;
            walk_end++;
        end
        if (sample < walk_end - WALK_SAMPLES) begin
            fail($sformatf("phase walk asked for sample %0d, older than the %0d kept", sample, WALK_SAMPLES));
            return 0.0;
        end
        return walk_phase[int'(sample % WALK_SAMPLES)];
    endfunction

    // X lanes of a tone with additive noise of sigma LSB rms, and Y lanes of
    // one symbol turning by symbol_offset per sample, both under the walk
    function automatic logic [31:0] wander_word(int lane, longint index, real frequency, real amplitude, real sigma);
        logic [31:0] word;
        longint      position;
        real         phase;
        real         value;
        int          sample;
        for (int s = 0; s < 4; s++) begin
            position = 4 * index + longint'(s);
            if (lane < 2) begin
                phase  = 2.0 * PI * (frequency * real'(position) + walk_at(position));
                value  = (lane == 0) ? amplitude * $cos(phase) : amplitude * $sin(phase);
                value += sigma * sample_noise(lane, index, s);
            end else begin
                phase = 2.0 * PI * (symbol_offset * real'(position) + walk_at(position));
                value = (lane == 2) ? symbol_amplitude * $cos(phase) : symbol_amplitude * $sin(phase);
            end
            sample = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
            if (sample > 127)
                sample = 127;
            if (sample < -128)
                sample = -128;
            word[8 * s +: 8] = 8'(sample);
        end
        return word;
    endfunction

    function automatic logic [31:0] lane_word(int lane, longint index);
        int     entry;
        longint offset;
        logic [31:0] quiet;
        entry = schedule_count - 1;
        while (entry > 0 && schedule_from[entry] > index)
            entry--;
        quiet = case_input[0][32 * lane +: 32];
        case (schedule_mode[entry])
            SOURCE_PRBS:
                return prbs_word(index);
            SOURCE_PRBS_NOT_3:
                return lane == 3 ? quiet : prbs_word(index);
            SOURCE_PRBS_0:
                return lane == 0 ? prbs_word(index) : quiet;
            SOURCE_PRBS_FROM:
                return (lane == 0 || index >= prbs_start[lane]) ? prbs_word(index) : quiet;
            SOURCE_PAYLOAD: begin
                offset = index - schedule_from[entry];
                if (offset >= 0 && offset < longint'(case_words))
                    return case_input[1 + int'(offset)][32 * lane +: 32];
                return quiet;
            end
            SOURCE_TONE:
                return lane < 2 ? tone_word(lane, index, schedule_frequency[entry], schedule_amplitude[entry], schedule_sigma[entry])
                                : random_word(lane, index);
            SOURCE_NOISY_TONE:
                return lane < 2 ? noisy_tone_word(lane, index, schedule_frequency[entry], schedule_amplitude[entry],
                                                  schedule_sigma[entry])
                                : random_word(lane, index);
            SOURCE_WANDER:
                return wander_word(lane, index, schedule_frequency[entry], schedule_amplitude[entry], schedule_sigma[entry]);
            SOURCE_ZERO_X:
                return lane < 2 ? 32'h0 : random_word(lane, index);
            SOURCE_RANDOM:
                return random_word(lane, index);
            default:
                return quiet;
        endcase
    endfunction

    // ------------------------------------------------------------------
    // Scheduling
    // ------------------------------------------------------------------

    // Highest index that any lane may already have sent
    function automatic longint lane_index_now();
        longint index;
        longint highest;
        highest = lane_count[0] - longint'(lane_skew[0]);
        for (int k = 1; k < 4; k++) begin
            index = lane_count[k] - longint'(lane_skew[k]);
            if (index > highest)
                highest = index;
        end
        return highest;
    endfunction

    function automatic longint schedule_at(longint from, int mode, real frequency = 0.0, real amplitude = 0.0, real sigma = 0.0);
        if (schedule_count >= SCHEDULE_SIZE) begin
            fail("stimulus schedule is full");
            finish_run();
        end
        if (from <= schedule_from[schedule_count - 1])
            from = schedule_from[schedule_count - 1] + 1;
        schedule_from[schedule_count]      = from;
        schedule_mode[schedule_count]      = mode;
        schedule_frequency[schedule_count] = frequency;
        schedule_amplitude[schedule_count] = amplitude;
        schedule_sigma[schedule_count]     = sigma;
        schedule_count++;
        return from;
    endfunction

    // Switch every lane at the first index that none has sent yet
    function automatic longint schedule_source(int mode, real frequency = 0.0, real amplitude = 0.0, real sigma = 0.0);
        return schedule_at(lane_index_now() + SCHEDULE_MARGIN, mode, frequency, amplitude, sigma);
    endfunction

    // The walk starts again from 0 at the entry's first sample
    function automatic longint schedule_wander(real frequency, real amplitude, real sigma, real offset, real walk,
                                               real symbol);
        longint from;
        from             = schedule_source(SOURCE_WANDER, frequency, amplitude, sigma);
        walk_end         = 4 * from;
        walk_last        = 0.0;
        walk_sigma       = walk;
        symbol_offset    = offset;
        symbol_amplitude = symbol;
        return from;
    endfunction
