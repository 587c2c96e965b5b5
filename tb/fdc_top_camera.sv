module fdc_top_camera (
  input  logic        clk_cam,
  output logic [79:0] cam_data,
  output logic        cam_valid
);

  localparam int PAIRS = 512;
  localparam int IMAGES = 79;
  localparam int MIN_IDLE = 4;

  typedef struct {
    longint start;
    int     image;
    int     beats;
  } burst_t;

  logic [79:0] images [IMAGES * PAIRS];
  burst_t      pending [$];
  longint      cycle = 0;
  longint      last_beat = -100;
  longint      burst_start = -1;    // cycle of the first beat of the latest burst
  int          bursts = 0;
  bit          busy = 0;
  burst_t      current;
  int          beat;

  // A missing or short file leaves the last word all ones, which no image holds
  function automatic bit load(string path);
    foreach (images[i])
      images[i] = '1;
    $readmemh(path, images);
    return images[IMAGES * PAIRS - 1] !== '1;
  endfunction

  function automatic void schedule(int image, int beats, int delay);
    burst_t burst;
    burst.start = cycle + delay;
    burst.image = image;
    burst.beats = beats;
    pending.push_back(burst);
  endfunction

  function automatic void flush();
    pending.delete();
  endfunction

  // Ends the burst under way at once, as a camera reset with the block would
  function automatic void cut();
    if (busy) begin
      busy = 0;
      last_beat = cycle;
    end
  endfunction

  function automatic bit idle();
    return !busy && pending.size() == 0;
  endfunction

  initial begin
    cam_valid = 1'b0;
    cam_data = '0;
    forever begin
      @(posedge clk_cam);
      #1;
      cycle++;
      if (!busy && pending.size() != 0 && pending[0].start <= cycle
          && cycle > last_beat + MIN_IDLE) begin
        current = pending.pop_front();
        busy = 1;
        beat = 0;
        burst_start = cycle;
        bursts++;
      end
      if (busy) begin
        cam_valid = 1'b1;
        cam_data = images[current.image * PAIRS + beat % PAIRS];
        beat++;
        if (beat == current.beats) begin
          busy = 0;
          last_beat = cycle;
        end
      end else begin
        cam_valid = 1'b0;
        cam_data = '0;
      end
    end
  end

endmodule
